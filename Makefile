include flow/settings.mk

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

RTL_FILES ?= $(wildcard rtl/*.sv)
export RTL_FILES

BAND := build/brc_band
TOP := build/brc_top
# The top is built on the partition's views from its finished ECO round. CI's early top synthesis
# reads the placed partition's abstract in $(BAND) instead.
BAND_FINAL := $(BAND)/eco
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: all synth place band-synth band-floorplan band-pdn band-global band-place band-abstract band-picture band-final-picture \
        top-synth top-floorplan top-pdn top-global top-place top-picture top-final-picture check-floorplan check-band-floorplan \
        check-top-floorplan clean-band clean-top

all: place
synth: band-synth top-synth
place: band-place top-place

# PARTITION
band-synth: $(BAND)/synth.v
band-floorplan: $(BAND)/floorplan.odb
band-pdn: $(BAND)/pdn.odb
band-global: $(BAND)/global.odb
band-place: $(BAND)/placed.odb
band-abstract: $(BAND)/brc_band.lef
$(BAND)/brc_band_slow.lib: $(BAND)/brc_band.lef
band-picture: runs/brc_band_placed.png

$(BAND)/synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.mk
	@mkdir -p $(BAND)
	DESIGN=brc_band PARTITION_VIEWS="" OUTPUT=$@ OUTPUT_DIR=$(BAND) \
	  $(YOSYS) -c flow/synth.tcl -q -l $(BAND)/synth.log
	tclsh scripts/vt_share.tcl $@ $(SLVT_SHARE_MAX) || { mv $@ $(BAND)/synth_rejected.v; exit 1; }

$(BAND)/floorplan.odb: $(BAND)/synth.v flow/band_floorplan.tcl flow/platform.tcl flow/scan_swap.tcl flow/pins.tcl
	DESIGN=brc_band INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BAND)/floorplan.log flow/band_floorplan.tcl

$(BAND)/pdn.odb: $(BAND)/floorplan.odb flow/band_pdn.tcl flow/platform.tcl
	DESIGN=brc_band INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BAND)/pdn.log flow/band_pdn.tcl

$(BAND)/global.odb: $(BAND)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/constraints.tcl flow/platform.tcl $(CONSTRAINTS)
	DESIGN=brc_band INPUT=$< OUTPUT=$@ PLACE_DENSITY=$(PLACE_DENSITY_BAND) \
	  $(OPENROAD) -log $(BAND)/global_place.log flow/global_place.tcl

$(BAND)/placed.odb: $(BAND)/global.odb flow/place.tcl flow/constraints.tcl flow/platform.tcl $(CONSTRAINTS)
	DESIGN=brc_band INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BAND)/place.log flow/place.tcl
	VT_INPUT=$@ $(OPENROAD) -log $(BAND)/vt_share_placed.log scripts/vt_share.tcl

# One session a corner: with several loaded, every view gets the slow clock-to-output. The slow
# session comes last and writes the LEF, which marks the views complete.
$(BAND)/brc_band.lef: $(BAND)/placed.odb flow/abstract.tcl flow/platform.tcl $(CONSTRAINTS)
	for corner in fast typical slow; do \
	  DESIGN=brc_band INPUT=$< OUTPUT_DIR=$(BAND) CORNER=$$corner ABSTRACT_SOURCE=placed \
	    $(OPENROAD) -log $(BAND)/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

runs/brc_band_placed.png: $(BAND)/placed.odb scripts/layout_picture.tcl scripts/png_palette.py
	INPUT=$< OUTPUT=$(BAND)/placed_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BAND)/picture.log scripts/layout_picture.tcl
	$(PYTHON) scripts/png_palette.py $(BAND)/placed_full.png $@ 16

# The finished partition, after its ECO round
band-final-picture: runs/brc_band_final.png

runs/brc_band_final.png: $(BAND_FINAL)/final.odb scripts/layout_picture.tcl scripts/png_palette.py
	INPUT=$< OUTPUT=$(BAND_FINAL)/final_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BAND_FINAL)/picture.log scripts/layout_picture.tcl
	$(PYTHON) scripts/png_palette.py $(BAND_FINAL)/final_full.png $@ 16

# TOP
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/placed.odb
top-picture: runs/brc_top_placed.png

# The top reads the partition as its timing view, and every RTL file but the partition's top module.
$(TOP)/synth.v: $(filter-out rtl/brc_band.sv,$(RTL_FILES)) $(BAND_FINAL)/views.done flow/synth.tcl flow/settings.mk
	@mkdir -p $(TOP)
	DESIGN=brc_top PARTITION_VIEWS=$(BAND_FINAL)/brc_band_slow.lib OUTPUT=$@ OUTPUT_DIR=$(TOP) \
	  RTL_FILES="$(filter-out rtl/brc_band.sv,$(RTL_FILES))" \
	  $(YOSYS) -c flow/synth.tcl -q -l $(TOP)/synth.log
	tclsh scripts/vt_share.tcl $@ $(SLVT_SHARE_MAX) || { mv $@ $(TOP)/synth_rejected.v; exit 1; }

$(TOP)/floorplan.odb: $(TOP)/synth.v $(BAND_FINAL)/views.done flow/top_floorplan.tcl flow/platform.tcl flow/scan_swap.tcl flow/pins.tcl
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) $(OPENROAD) -log $(TOP)/floorplan.log flow/top_floorplan.tcl

$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/top_pdn.tcl flow/platform.tcl
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) $(OPENROAD) -log $(TOP)/pdn.log flow/top_pdn.tcl

$(TOP)/global.odb: $(TOP)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/constraints.tcl flow/platform.tcl $(CONSTRAINTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) PLACE_DENSITY=$(PLACE_DENSITY_TOP) \
	  $(OPENROAD) -log $(TOP)/global_place.log flow/global_place.tcl

$(TOP)/placed.odb: $(TOP)/global.odb flow/place.tcl flow/constraints.tcl flow/platform.tcl $(CONSTRAINTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) $(OPENROAD) -log $(TOP)/place.log flow/place.tcl
	VT_INPUT=$@ $(OPENROAD) -log $(TOP)/vt_share_placed.log scripts/vt_share.tcl

runs/brc_top_placed.png: $(TOP)/placed.odb scripts/layout_picture.tcl scripts/png_palette.py
	INPUT=$< OUTPUT=$(TOP)/placed_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(TOP)/picture.log scripts/layout_picture.tcl
	$(PYTHON) scripts/png_palette.py $(TOP)/placed_full.png $@ 16

# The finished top, after its ECO rounds
top-final-picture: runs/brc_top_final.png

runs/brc_top_final.png: $(TOP)/eco/final.odb scripts/layout_picture.tcl scripts/png_palette.py
	INPUT=$< OUTPUT=$(TOP)/eco/final_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(TOP)/eco/picture.log scripts/layout_picture.tcl
	$(PYTHON) scripts/png_palette.py $(TOP)/eco/final_full.png $@ 16

# CHECKS
check-floorplan: check-band-floorplan check-top-floorplan

check-band-floorplan: $(BAND)/placed.odb
	DESIGN=brc_band CHECK_INPUT=$< $(OPENROAD) -log $(BAND)/check_floorplan.log scripts/check_floorplan.tcl

check-top-floorplan: $(TOP)/placed.odb
	DESIGN=brc_top CHECK_INPUT=$< $(OPENROAD) -log $(TOP)/check_floorplan.log scripts/check_floorplan.tcl

clean-band:
	rm -f $(BAND)/*.odb $(BAND)/*.v $(BAND)/*.log $(BAND)/*.lef $(BAND)/*.lib

clean-top:
	rm -f $(TOP)/*.odb $(TOP)/*.v $(TOP)/*.log
# CELLS BY UNIT
# Synthesis again with each unit kept as a module, for the run records. Its totals lie 2 to 9%
# above the flat netlist's, since optimization stops at the units' ports. SYNTH_FULL_ADDER= on
# the command line gives the counts without the full-adder cell.
.PHONY: unit-cells
unit-cells:
	@mkdir -p build/units/brc_band build/units/brc_top
	DESIGN=brc_band PARTITION_VIEWS="" OUTPUT_DIR=build/units/brc_band \
	  $(YOSYS) -c scripts/unit_cells.tcl -q -l build/units/brc_band/unit_cells.log
	DESIGN=brc_top PARTITION_VIEWS=$(BAND_FINAL)/brc_band_slow.lib OUTPUT_DIR=build/units/brc_top \
	  RTL_FILES="$(filter-out rtl/brc_band.sv,$(RTL_FILES))" \
	  $(YOSYS) -c scripts/unit_cells.tcl -q -l build/units/brc_top/unit_cells.log
	@cat build/units/brc_band/unit_cells.txt build/units/brc_top/unit_cells.txt

# PROOFS
# The reset pins' hold false path rests on the synchronizer passing its input through exactly three
# flops.
.PHONY: formal
formal:
	@rm -rf build/formal/reset_sync
	@mkdir -p build/formal
	sby -f formal/reset_sync.sby -d build/formal/reset_sync > build/formal/reset_sync.log 2>&1; \
	  status=$$?; tail -n 2 build/formal/reset_sync.log; exit $$status

include scripts/ci.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/views.mk

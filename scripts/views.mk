# HAND-OFF VIEWS
# The block's views for the chip, from the final databases of both levels after their ECO rounds.
# The top's timing models, abstract and constraints are written here. The partition's abstract and
# timing models are its final views, which the top was built on. GDS, netlists and parasitics are
# copies of what the final stage wrote.
VIEWS ?= build/views
TOP_FINAL ?= $(TOP)/eco
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

VIEW_GDS := $(VIEWS)/brc_top.gds
VIEW_LEF := $(VIEWS)/brc_top.lef $(VIEWS)/brc_band.lef
VIEW_LIB := $(foreach level,brc_top brc_band,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib))
VIEW_NETLIST := $(VIEWS)/brc_top.v $(VIEWS)/brc_band.v
VIEW_SPEF := $(foreach level,brc_top brc_band,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).spef))
VIEW_SDC := $(foreach level,brc_top brc_band,$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(level)_$(mode).sdc))

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc pin-orders check-m7-reservation \
        views-readback

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIB) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) $(VIEWS)/pin_orders.rst \
       $(VIEWS)/m7_reservation.log
views-gds: $(VIEW_GDS)
views-lef: $(VIEW_LEF)
views-lib: $(VIEW_LIB)
views-netlist: $(VIEW_NETLIST)
views-spef: $(VIEW_SPEF)
views-sdc: $(VIEW_SDC)
check-m7-reservation: $(VIEWS)/m7_reservation.log

# LAYOUT
# The top's GDS already holds the partitions' layout, merged in by flow/gds.sh.
$(VIEWS)/brc_top.gds: $(TOP_FINAL)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/brc_top.lef: $(TOP_FINAL)/final.odb $(BAND_FINAL)/views.done scripts/handoff_views.tcl flow/platform.tcl
	@mkdir -p $(VIEWS)
	DESIGN=brc_top INPUT=$< OUTPUT_DIR=$(VIEWS) CORNER=slow VIEW=abstract BAND_VIEWS=$(BAND_FINAL) \
	  $(OPENROAD) -log $(VIEWS)/brc_top_abstract.log scripts/handoff_views.tcl

$(VIEWS)/brc_band.lef $(VIEWS)/brc_band_slow.lib $(VIEWS)/brc_band_fast.lib: $(VIEWS)/%: $(BAND_FINAL)/views.done
	@mkdir -p $(VIEWS)
	cp $(BAND_FINAL)/$* $@

# The chip keeps one M7 track in three over the block: the abstract and the GDS must leave them free.
$(VIEWS)/m7_reservation.log: $(VIEWS)/brc_top.lef $(VIEWS)/brc_top.gds $(TOP_FINAL)/final.odb scripts/check_m7_reservation.py
	$(PYTHON) scripts/check_m7_reservation.py --lef $(VIEWS)/brc_top.lef --gds $(VIEWS)/brc_top.gds \
	  --def $(TOP_FINAL)/final.def --tech-lef $(TECH_LEF) > $@.partial; \
	  status=$$?; cat $@.partial; [ $$status -eq 0 ] && mv $@.partial $@

# TIMING
# One session a corner, as for the partition's views.
$(VIEWS)/brc_top_%.lib: $(TOP_FINAL)/final.odb $(BAND_FINAL)/views.done scripts/handoff_views.tcl flow/platform.tcl constraints/brc_top_func.sdc
	@mkdir -p $(VIEWS)
	DESIGN=brc_top INPUT=$< OUTPUT_DIR=$(VIEWS) CORNER=$* VIEW=model BAND_VIEWS=$(BAND_FINAL) \
	  $(OPENROAD) -log $(VIEWS)/brc_top_model_$*.log scripts/handoff_views.tcl

$(VIEWS)/brc_top_%.sdc: $(TOP_FINAL)/final.odb $(BAND_FINAL)/views.done scripts/handoff_views.tcl constraints/brc_top_%.sdc
	@mkdir -p $(VIEWS)
	DESIGN=brc_top INPUT=$< OUTPUT_DIR=$(VIEWS) CORNER=slow VIEW=sdc MODE=$* BAND_VIEWS=$(BAND_FINAL) \
	  $(OPENROAD) -log $(VIEWS)/brc_top_sdc_$*.log scripts/handoff_views.tcl

$(VIEWS)/brc_band_%.sdc: $(BAND_FINAL)/final.odb scripts/handoff_views.tcl constraints/brc_band_%.sdc
	@mkdir -p $(VIEWS)
	DESIGN=brc_band INPUT=$< OUTPUT_DIR=$(VIEWS) CORNER=slow VIEW=sdc MODE=$* \
	  $(OPENROAD) -log $(VIEWS)/brc_band_sdc_$*.log scripts/handoff_views.tcl

# NETLISTS AND PARASITICS
# The top's netlist holds the partitions as brc_band cells. ASAP7 has one set of extraction rules,
# so the corners' SPEF files are equal.
$(VIEWS)/brc_top.v: $(TOP_FINAL)/final.odb
	@mkdir -p $(VIEWS)
	cp $(TOP_FINAL)/final.v $@

$(VIEWS)/brc_band.v: $(BAND_FINAL)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BAND_FINAL)/final.v $@

$(VIEWS)/brc_top_%.spef: $(TOP_FINAL)/final.odb
	@mkdir -p $(VIEWS)
	cp $(TOP_FINAL)/final_$*.spef $@

$(VIEWS)/brc_band_%.spef: $(BAND_FINAL)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BAND_FINAL)/final_$*.spef $@

# PIN ORDERS
# doc/pin_orders.rst is the committed copy, which sign-off compares with the one built here.
$(VIEWS)/pin_orders.rst: $(TOP_FINAL)/final.odb scripts/pin_orders.tcl
	@mkdir -p $(VIEWS)
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(VIEWS)/pin_orders.log scripts/pin_orders.tcl

pin-orders: $(VIEWS)/pin_orders.rst
	cp $< doc/pin_orders.rst

# READ-BACK
# The views as the chip reads them, in OpenSTA at SS: the top's slack in both modes and the models'
# clock-to-output arcs. It reads the views in $(VIEWS) as they stand and does not start the flow.
VIEWS_READBACK_LOG ?= $(VIEWS)/readback.log

views-readback: scripts/views_readback.tcl
	VIEWS=$(VIEWS) $(STA) scripts/views_readback.tcl > $(VIEWS_READBACK_LOG) 2>&1; \
	  status=$$?; grep -v '^Warning' $(VIEWS_READBACK_LOG); exit $$status

# OWN CHECKS
# Scan shift and flat timing run on the final views once both levels have them, and otherwise on
# netlists and estimated parasitics written from the placed databases.
CHECKS := build/checks
CHECK_BAND ?= build/brc_band
CHECK_TOP ?= build/brc_top
# The scan stitch logs lie with the placement, which an ECO round's folder lacks.
CHECK_BAND_STITCH ?= $(CHECK_BAND)/global_place.log
CHECK_TOP_STITCH ?= $(CHECK_TOP)/global_place.log
STA ?= sta -no_init -exit

FINAL_VIEWS := $(foreach level,$(CHECK_BAND) $(CHECK_TOP),$(level)/final.v $(level)/final_slow.spef $(level)/final_fast.spef)
ifeq ($(words $(wildcard $(FINAL_VIEWS))),6)
CHECK_STAGE := final
CHECK_BAND_NETLIST := $(CHECK_BAND)/final.v
CHECK_TOP_NETLIST := $(CHECK_TOP)/final.v
check_spef = $(1)/final_$(2).spef
CHECK_PARASITICS := extracted
CHECK_CLOCKS := propagated
else
CHECK_STAGE := placed
CHECK_BAND_NETLIST := $(CHECKS)/placed/brc_band.v
CHECK_TOP_NETLIST := $(CHECKS)/placed/brc_top.v
check_spef = $(CHECKS)/placed/$(notdir $(1)).spef
CHECK_PARASITICS := placement estimates
CHECK_CLOCKS := ideal
endif

.PHONY: scan-shift flat-timing flat-timing-slow flat-timing-fast FORCE

# The checks read the databases as they stand and never start the flow, so the views are
# written again only when their database is newer.
$(CHECKS)/placed/brc_band.v $(CHECKS)/placed/brc_top.v: $(CHECKS)/placed/%.v: FORCE
	@mkdir -p $(CHECKS)/placed
	@database=$(if $(filter brc_band,$*),$(CHECK_BAND),$(CHECK_TOP))/placed.odb; \
	  if [ ! -f $@ ] || [ $$database -nt $@ ] || [ scripts/placed_views.tcl -nt $@ ]; then \
	    echo "placed views of $* from $$database"; \
	    DESIGN=$* INPUT=$$database OUTPUT_DIR=$(CHECKS)/placed BAND_VIEWS=$(CHECK_BAND) \
	      $(OPENROAD) -log $(CHECKS)/placed/$*.log scripts/placed_views.tcl > /dev/null || exit 1; \
	  fi

FORCE:

scan-shift: $(CHECK_BAND_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_shift.py --band $(CHECK_BAND_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --band-stitch-log $(CHECK_BAND_STITCH) --top-stitch-log $(CHECK_TOP_STITCH) \
	  --work $(CHECKS)/scan > $(CHECKS)/scan/scan_shift.log 2>&1; \
	  status=$$?; cat $(CHECKS)/scan/scan_shift.log; exit $$status

flat-timing: flat-timing-slow flat-timing-fast

# One session a corner
flat-timing-slow flat-timing-fast: flat-timing-%: $(CHECK_BAND_NETLIST) $(CHECK_TOP_NETLIST) scripts/flat_timing.tcl
	@mkdir -p $(CHECKS)/flat
	CORNER=$* TOP_NETLIST=$(CHECK_TOP_NETLIST) BAND_NETLIST=$(CHECK_BAND_NETLIST) \
	  TOP_SPEF=$(call check_spef,$(CHECK_TOP),$*) BAND_SPEF=$(call check_spef,$(CHECK_BAND),$*) \
	  SDC=constraints/brc_top_func.sdc BUDGETS=doc/budgets.rst PARASITICS="$(CHECK_PARASITICS)" CLOCKS=$(CHECK_CLOCKS) \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(CHECKS)/flat/$*.log; exit $$status

# SLVT SHARE OF THE FINAL NETLISTS
# The repairs after placement and the ECO rounds may swap gates to SLVT, so the share that counts
# is the one of each level's final netlist.
.PHONY: vt-share
vt-share: $(CHECK_BAND)/final.v $(CHECK_TOP)/final.v
	@mkdir -p $(CHECKS)
	tclsh scripts/vt_share.tcl $(CHECK_BAND)/final.v $(SLVT_SHARE_MAX) > $(CHECKS)/vt_share.log 2>&1; band=$$?; \
	  tclsh scripts/vt_share.tcl $(CHECK_TOP)/final.v $(SLVT_SHARE_MAX) >> $(CHECKS)/vt_share.log 2>&1; top=$$?; \
	  cat $(CHECKS)/vt_share.log; [ $$band -eq 0 ] && [ $$top -eq 0 ]

# SIGN-OFF
# Every level from the checkout to GDS, each ECO included, then the hand-off views, the command on each
# level and the own checks on the final databases. A failed step does not stop the later ones: each step's result is
# written to build/signoff/steps.txt, and the target fails at the end if any step failed. The partition's sign-off
# (eight threads) runs beside the top's flow (four).
SIGNOFF_STEPS := build/signoff/steps.txt
SIGNOFF_FINAL := CHECK_BAND=$(BAND_FINAL) CHECK_TOP=$(TOP)/eco \
  CHECK_BAND_STITCH=$(BAND)/global_place.log CHECK_TOP_STITCH=$(TOP)/global_place.log
step = if $(2); then echo "PASS $(1)" >> $(SIGNOFF_STEPS); else echo "FAIL $(1)" >> $(SIGNOFF_STEPS); fi

.PHONY: signoff
signoff:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_STEPS)
	@$(call step,band-eco,$(MAKE) band-eco)
	@$(call step,signoff-brc_band,signoff run signoff/brc_band.toml -j 8 --record -D layout=$(BAND_FINAL) --out build/signoff/brc_band > build/signoff/brc_band.log 2>&1) & \
	  band=$$!; $(call step,top-eco,$(MAKE) top-eco); wait $$band
	@$(call step,views,$(MAKE) views)
	@$(call step,signoff-brc_top,signoff run signoff/brc_top.toml -j 8 --record -D band=$(BAND_FINAL) -D layout=$(TOP)/eco --out build/signoff/brc_top > build/signoff/brc_top.log 2>&1)
	@$(call step,vt-share,$(MAKE) $(SIGNOFF_FINAL) vt-share)
	@$(call step,scan-shift,$(MAKE) $(SIGNOFF_FINAL) scan-shift)
	@$(call step,flat-timing,$(MAKE) -k $(SIGNOFF_FINAL) flat-timing)
	@$(call step,check-floorplan,$(MAKE) check-floorplan)
	@$(call step,xcheck,scripts/xcheck.sh build/xcheck)
	@$(call step,check-images,python3 model/check_images.py)
	@tail -n 3 build/signoff/brc_band.log build/signoff/brc_top.log; cat $(SIGNOFF_STEPS)
	@! grep -q ^FAIL $(SIGNOFF_STEPS)

# BANK CLOCKS AND PINS
# For the run records: each bank's clock arrival against the registers', the slack at its pins and
# the hold buffers ahead of them, at SS and FF, one session a corner, with sign-off's instance power.
BANK_POWER ?= build/signoff/brc_band/power/instances.tsv
.PHONY: bank-report
bank-report:
	@mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  DESIGN=brc_band INPUT=$(CHECK_BAND)/final.odb SPEF=$(CHECK_BAND)/final_$$corner.spef CORNERS=$$corner \
	    POWER=$(BANK_POWER) $(OPENROAD) -log $(CHECKS)/bank_report_$$corner.log \
	    scripts/bank_report.tcl > /dev/null || { grep bank_report $(CHECKS)/bank_report_$$corner.log; exit 1; }; \
	  grep '^bank_report' $(CHECKS)/bank_report_$$corner.log; \
	done

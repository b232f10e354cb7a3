# CLOCK TREE
# The partition's repair after the tree and on global routes sees both corners, with the bank's
# view in each. At the top, a session with both corners gives axi_clk the slow corner's latency up
# to its divider at the fast corner too, which showed hold misses of 300 ps on paths into the AXI
# registers, so the top repairs at the slow corner alone.
CORNERS_REPAIR := slow fast
CORNERS_REPAIR_TOP := slow
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 15
# At the top, the builder's delay for gated branches put 15 delay buffers (350 ps) ahead of the AXI
# clock divider's gate, so there it balances no gated branch.
export CTS_OPTIONS_BAND :=
export CTS_OPTIONS_TOP := -no_insertion_delay
export SETUP_MARGIN := 10
# The top's sign-off read 5.6 ps less hold at FF in shift than its flow had repaired to (s_axi_wdata
# to the register file's lanes, +6.4 ps on top run 30 against a margin of 12 ps), below release
# 1.0's +7.6 ps, so the top repairs hold to 14 ps, as the partition does.
export HOLD_MARGIN := 14
# The partition's ECO round lost 5.4 ps of hold at FF to its own rerouting on partition run 20
# (12.0 ps repaired, 6.6 ps signed off, against release 1.0's 10.6 ps). A margin of 17 ps gave
# 14.9 ps at sign-off and 2,643 hold buffers (partition run 23), so the partition repairs to 14 ps.
export HOLD_MARGIN_BAND := 14
export HOLD_BUFFER_PERCENT := 30
# Each partition's clock pin is driven by a buffer of its own, whose delay at the slow corner the
# tree's target allows for.
export PARTITION_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
# At the top, free leaves more than the tolerance (ps) early against the gated registers' mean get
# delay buffers ahead of their leaf buffer.
export CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE := 10
# Clock nets whose loads span more (um, width and height) are split in two at the top.
export CLOCK_NET_SPAN := 30
export PARTITION_CLOCK_BUFFER_DELAY := 15
# The top's share of each spine-side partition input (ps after the spine registers' mean clock),
# as the partition's SDC sets it; flow/partition_share.tcl bounds the top's repair by it.
export PARTITION_INPUT_SHARE := 639.9
# The top's share of each band input (ps after the partition's mean register clock), as the port
# budgets give it.
export BAND_INPUT_SHARE := 550.0

# ROUTING
export ROUTE_ADJUSTMENT_BAND := M2 0.45 M3 0.3 M4 0.15 M5 0.15
export ROUTE_ADJUSTMENT_TOP := M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15
# Slew margin of repair on routes, in percent. Top run 13 left eight nets from the spine to partition
# inputs at 321 to 346 ps against the 320 ps limit at SS.
export SLEW_MARGIN_BAND := 0
export SLEW_MARGIN_TOP := 10
# The ECO round sizes new wires by wire load models, and the partition pins' ramp limit is only
# 34 to 36 ps. With a 10% margin one pin came out at 36.0 ps against 34.5 after routing (top run
# 17), so the top's round keeps a quarter in hand.
export SLEW_MARGIN_ECO_BAND := 0
export SLEW_MARGIN_ECO_TOP := 25
# Setup margin of the ECO rounds' setup repair, in ps. Routing the top's last slow round took its
# setup from the repair's 10.4 ps to 8.5 ps (top run 38 at 2401a76), below the flow's margin that
# the finished top is held to, so the top's rounds repair to 15 ps.
export SETUP_MARGIN_ECO_BAND := $(SETUP_MARGIN)
export SETUP_MARGIN_ECO_TOP := 15
export ROUTE_SETUP_LIMIT := -60
export ROUTE_SETUP_PASSES := 20

# FINISHING
export FILL_CELLS := $(foreach vt,$(LIBRARY_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

BACKEND_SCRIPTS := flow/platform.tcl flow/constraints.tcl flow/reports.tcl flow/partition_share.tcl flow/clock_pins.tcl $(CONSTRAINTS)

.PHONY: band-cts band-route band-final band-views band-eco band-gds top-cts top-route top-final top-eco top-gds gds

# PARTITION
band-cts: $(BAND)/cts.odb
band-route: $(BAND)/routed.odb
band-final: $(BAND)/final.odb $(BAND)/views.done
band-gds: $(BAND)/final.gds

$(BAND)/cts.odb: $(BAND)/placed.odb flow/cts.tcl flow/clock_pins.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_band INPUT=$< OUTPUT=$@ CORNERS="$(CORNERS_REPAIR)" HOLD_MARGIN=$(HOLD_MARGIN_BAND) $(OPENROAD) -log $(BAND)/cts.log flow/cts.tcl

$(BAND)/routed.odb: $(BAND)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_band INPUT=$< OUTPUT=$@ CORNERS="$(CORNERS_REPAIR)" HOLD_MARGIN=$(HOLD_MARGIN_BAND) $(OPENROAD) -log $(BAND)/route.log flow/route.tcl

$(BAND)/fill.odb: $(BAND)/routed.odb flow/fill.tcl flow/platform.tcl
	DESIGN=brc_band INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BAND)/fill.log flow/fill.tcl

$(BAND)/final.odb: $(BAND)/fill.odb flow/final.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_band INPUT=$< OUTPUT=$@ CORNERS="$(CORNERS_REPAIR)" $(OPENROAD) -log $(BAND)/final.log flow/final.tcl

# FINAL VIEWS
# One session a corner, as for the placed views, which these replace under the same names. The slow
# session comes last and writes the LEF.
band-views: $(BAND)/views.done

$(BAND)/views.done: $(BAND)/final.odb flow/views.tcl $(CONSTRAINTS)
	for corner in fast typical slow; do \
	  DESIGN=brc_band INPUT=$< OUTPUT_DIR=$(BAND) CORNER=$$corner \
	    $(OPENROAD) -log $(BAND)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	touch $@

$(BAND)/final.gds: $(BAND)/final.odb flow/gds.sh
	flow/gds.sh brc_band $(BAND) > $(BAND)/gds.log 2>&1 || { tail $(BAND)/gds.log; exit 1; }

# TOP
# The top is synthesized and placed again on the partition's final views before its own back end.
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/routed.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
gds: band-gds top-gds

$(TOP)/cts_slow.odb: $(TOP)/placed.odb flow/cts.tcl flow/clock_pins.tcl $(BACKEND_SCRIPTS) $(BAND_FINAL)/views.done
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS="$(CORNERS_REPAIR_TOP)" $(OPENROAD) -log $(TOP)/cts.log flow/cts.tcl

$(TOP)/cts.odb: $(TOP)/cts_slow.odb flow/hold_fast.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) STAGE=cts $(OPENROAD) -log $(TOP)/cts_fast.log flow/hold_fast.tcl

$(TOP)/routed.odb: $(TOP)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS="$(CORNERS_REPAIR_TOP)" $(OPENROAD) -log $(TOP)/route.log flow/route.tcl

$(TOP)/fill.odb: $(TOP)/routed.odb flow/fill.tcl flow/platform.tcl
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) $(OPENROAD) -log $(TOP)/fill.log flow/fill.tcl

$(TOP)/final.odb: $(TOP)/fill.odb flow/final.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS="$(CORNERS_REPAIR_TOP)" $(OPENROAD) -log $(TOP)/final.log flow/final.tcl

$(TOP)/final.gds: $(TOP)/final.odb $(BAND_FINAL)/final.gds $(BAND_FINAL)/views.done flow/gds.sh
	flow/gds.sh brc_top $(TOP) $(BAND_FINAL)/brc_band.lef $(BAND_FINAL)/final.gds > $(TOP)/gds.log 2>&1 || { tail $(TOP)/gds.log; exit 1; }

# ECO
# A scripted round on the finished database for the last violations. It reads that database's own
# parasitics, and its result is finished again in a folder of its own.
band-eco: $(BAND)/eco/final.gds $(BAND)/eco/views.done

$(BAND)/eco/routed.odb: $(BAND)/final.odb flow/eco.tcl $(BACKEND_SCRIPTS)
	@mkdir -p $(BAND)/eco
	DESIGN=brc_band INPUT=$< OUTPUT=$@ CORNERS="$(CORNERS_REPAIR)" HOLD_MARGIN=$(HOLD_MARGIN_BAND) $(OPENROAD) -log $(BAND)/eco/eco.log flow/eco.tcl

$(BAND)/eco/fill.odb: $(BAND)/eco/routed.odb flow/fill.tcl flow/platform.tcl
	DESIGN=brc_band INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BAND)/eco/fill.log flow/fill.tcl

$(BAND)/eco/final.odb: $(BAND)/eco/fill.odb flow/final.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_band INPUT=$< OUTPUT=$@ CORNERS="$(CORNERS_REPAIR)" $(OPENROAD) -log $(BAND)/eco/final.log flow/final.tcl

top-eco: $(TOP)/eco/final.gds

$(TOP)/eco/routed.odb: $(TOP)/final.odb flow/eco.tcl $(BACKEND_SCRIPTS)
	@mkdir -p $(TOP)/eco
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS="$(CORNERS_REPAIR_TOP)" $(OPENROAD) -log $(TOP)/eco/eco.log flow/eco.tcl

# A second round holds the fast corner alone, for the reason given in its script.
$(TOP)/eco/routed.spef: $(TOP)/eco/routed.odb flow/extract.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(TOP)/eco/extract.log flow/extract.tcl

$(TOP)/eco/routed_fast.odb: $(TOP)/eco/routed.odb $(TOP)/eco/routed.spef flow/eco.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS=fast ECO_REPAIR=hold ECO_SPEF=$(TOP)/eco/routed.spef \
	  $(OPENROAD) -log $(TOP)/eco/eco_fast.log flow/eco.tcl

# A last round at the slow corner takes back the setup that the fast corner's hold buffers cost
# (-0.4 ps at SS in top run 14).
$(TOP)/eco/routed_fast.spef: $(TOP)/eco/routed_fast.odb flow/extract.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(TOP)/eco/extract_fast.log flow/extract.tcl

$(TOP)/eco/routed_last.odb: $(TOP)/eco/routed_fast.odb $(TOP)/eco/routed_fast.spef flow/eco.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS="$(CORNERS_REPAIR_TOP)" ECO_SPEF=$(TOP)/eco/routed_fast.spef \
	  $(OPENROAD) -log $(TOP)/eco/eco_last.log flow/eco.tcl

# The slow round's setup repair sees no hold at FF. In top run 32 it sized up a shadow register
# and buffered its functional loads, so that the register's scan output into the register file
# went from +49.1 to -0.2 ps of hold at FF. A fourth round repairs hold at the fast corner alone
# once more; its few buffers leave the slow corner's setup to the margin of the rounds before.
$(TOP)/eco/routed_last.spef: $(TOP)/eco/routed_last.odb flow/extract.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(TOP)/eco/extract_last.log flow/extract.tcl

$(TOP)/eco/routed_hold.odb: $(TOP)/eco/routed_last.odb $(TOP)/eco/routed_last.spef flow/eco.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS=fast ECO_REPAIR=hold ECO_LABEL=eco_hold_last \
	  ECO_SPEF=$(TOP)/eco/routed_last.spef $(OPENROAD) -log $(TOP)/eco/eco_hold.log flow/eco.tcl

$(TOP)/eco/fill.odb: $(TOP)/eco/routed_hold.odb flow/fill.tcl flow/platform.tcl
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) $(OPENROAD) -log $(TOP)/eco/fill.log flow/fill.tcl

# The finished top is timed at the slow corner once more, after the fourth round, and fails below the
# flow's setup margin.
$(TOP)/eco/final.odb: $(TOP)/eco/fill.odb flow/final.tcl $(BACKEND_SCRIPTS)
	DESIGN=brc_top INPUT=$< OUTPUT=$@ BAND_VIEWS=$(BAND_FINAL) CORNERS="$(CORNERS_REPAIR_TOP)" SETUP_FLOOR=$(SETUP_MARGIN) \
	  $(OPENROAD) -log $(TOP)/eco/final.log flow/final.tcl

# The ECO round's views, one session a corner, for the top.
$(BAND)/eco/views.done: $(BAND)/eco/final.odb flow/views.tcl $(CONSTRAINTS)
	for corner in fast typical slow; do \
	  DESIGN=brc_band INPUT=$< OUTPUT_DIR=$(BAND)/eco CORNER=$$corner \
	    $(OPENROAD) -log $(BAND)/eco/views_$$corner.log flow/views.tcl || exit 1; \
	done
	touch $@

$(BAND)/eco/final.gds: $(BAND)/eco/final.odb flow/gds.sh
	flow/gds.sh brc_band $(BAND)/eco > $(BAND)/eco/gds.log 2>&1 || { tail $(BAND)/eco/gds.log; exit 1; }

$(TOP)/eco/final.gds: $(TOP)/eco/final.odb $(BAND_FINAL)/final.gds $(BAND_FINAL)/views.done flow/gds.sh
	flow/gds.sh brc_top $(TOP)/eco $(BAND_FINAL)/brc_band.lef $(BAND_FINAL)/final.gds > $(TOP)/eco/gds.log 2>&1 || { tail $(TOP)/eco/gds.log; exit 1; }

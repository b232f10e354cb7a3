# HOLD AT THE FAST CORNER, A SESSION OF ITS OWN
# With the slow and fast corners in one session, axi_clk gets the slow corner's latency up to its
# divider at the fast corner too, which showed hold misses of 300 ps that do not exist. The top
# therefore repairs setup and hold at the slow corner in its main sessions, and hold at the fast
# corner here, with the fast corner alone loaded. The slow corner's setup is not seen here; the
# next slow session repairs it.
set ::env(CORNERS) fast
source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/reports.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/partition_share.tcl
bound_band_input_hold $::env(BAND_VIEWS)
report_stage $::env(STAGE)_before_fast_hold

repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(STAGE)_fast_hold
write_db $::env(OUTPUT)

source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set level [expr {$design eq "brc_band" ? "BAND" : "TOP"}]
set directory [file dirname $::env(OUTPUT)]

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 and M3 carry most pin access, so the router keeps more of them free than of the upper layers.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT_$level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $directory/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage global_route
repair_design -slew_margin $::env(SLEW_MARGIN_$level)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $directory/congestion_repair_design.rpt

# The partition leaves setup to the ECO on the routed database: repair on its global-route
# parasitics made no progress in ten minutes, and setup reads better after detailed routing. The
# top's long spine nets lost 100 ps from the tree's estimates to global routes (registers driving
# 22 fF unbuffered), so the top repairs setup here, in a bounded number of passes.
estimate_parasitics -global_routing
if {$level eq "TOP"} {
  source flow/partition_share.tcl
  bound_partition_inputs $::env(PARTITION_INPUT_SHARE)
  bound_band_input_setup $::env(BAND_VIEWS) $::env(BAND_INPUT_SHARE)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ROUTE_SETUP_PASSES)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $directory/congestion_repair_setup.rpt
  estimate_parasitics -global_routing
  bound_band_input_hold $::env(BAND_VIEWS)
}
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $directory/congestion_repair_timing.rpt

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing there, but it keeps the flow the same on any kit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route_repaired
write_guides $directory/route.guide
write_db $directory/grt.odb

# Detailed routing is the longest step, so a global route that still misses setup by more than the
# limit stops here and its checkpoint is judged first.
set scene [sta::find_scene slow]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
if {$setup < $::env(ROUTE_SETUP_LIMIT)} {
  error [format "global route: setup WNS %.1f ps is below the limit of %s ps" $setup $::env(ROUTE_SETUP_LIMIT)]
}

# DETAILED ROUTE
detailed_route -output_drc $directory/route_drc.rpt -output_maze $directory/maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $directory/antennas.rpt
if {![design_is_routed]} { error "unrouted nets after detailed route" }

report_design_area
write_db $::env(OUTPUT)

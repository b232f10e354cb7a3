source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set block [ord::get_db_block]
set source_directory [file dirname $::env(INPUT)]

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $source_directory/final_$corner.spef
}
report_stage eco_start

# EDITS
# Fillers come out so that new and resized cells find room. Unchanged cells are locked, so only
# those move in legalization.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement -verbose

# Wires left on nets whose pins changed are removed, so that the router lays them out afresh.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added, wires of $touched nets removed"
global_route -end_incremental -congestion_report_file [file dirname $::env(OUTPUT)]/congestion_eco.rpt

# ROUTE
detailed_route -output_drc [file dirname $::env(OUTPUT)]/route_drc.rpt -verbose 1
if {![design_is_routed]} { error "unrouted nets after the ECO route" }
write_db $::env(OUTPUT)

source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set level [expr {$design eq "brc_band" ? "BAND" : "TOP"}]
set block [ord::get_db_block]
set source_directory [file dirname $::env(INPUT)]

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
# The finished database's own parasitics, or those that the make rule extracted from an earlier
# round's database.
set stage [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "hold" ? "eco_hold" : "eco"}]
foreach corner [sta::scenes] {
  read_spef -corner $corner [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$source_directory/final_$corner.spef"}]
}
if {$design eq "brc_top"} {
  source flow/partition_share.tcl
  if {"slow" in [sta::scenes]} {
    bound_partition_inputs $::env(PARTITION_INPUT_SHARE)
    bound_band_input_setup $::env(BAND_VIEWS) $::env(BAND_INPUT_SHARE)
  }
  bound_band_input_hold $::env(BAND_VIEWS)
}
# A round may carry a label of its own, so that its reports do not overwrite an earlier round's.
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : $stage}]
report_stage ${label}_start

# EDITS
# Fillers come out so that new and resized cells find room.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Worst slack of one endpoint in one scene
proc endpoint_slack {pin kind scene} {
  set ends [find_timing_paths -to $pin -path_delay $kind -scenes $scene]
  if {![llength $ends] || [lindex $ends 0] eq "NULL"} { return 1e9 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# CLOCK GATE ENABLES
# Setup repair times the nets of the cells that it resizes by wire load models. In top run 40 it
# took the shadow registers' load enable from 6.6 to over 15 ps that way, and routing gave 7.3 ps:
# one NAND2x2 drives the enables of five gates spread over the spine (22.4 fF), and its 141 ps
# slew raises each gate's setup time to 59.6 ps. So, ahead of repair and on the extracted wires,
# a driver of an enable below the margin gets a strong buffer beside it for all its loads, which
# leaves the driver one input and gives the enables a fast edge. Only the top's rounds do this,
# since the partition's signed-off database stands.
proc gate_enable_slack {pins} {
  set worst 1e9
  foreach pin $pins { set worst [expr {min($worst, [endpoint_slack $pin max slow])}] }
  return $worst
}

proc mend_gate_enables {margin buffer} {
  if {"slow" ni [sta::scenes]} { return 0 }
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.05}]]
  set names {}
  foreach end $ends {
    set pin [$end pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* $cell]} { lappend names [get_full_name $pin] }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  foreach name $names {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [string match gate_enable* [get_full_name $net]]} continue
    set before [gate_enable_slack $loads]
    if {$before >= $margin} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x y
    insert_buffer -buffer_cell $buffer -net [get_full_name $net] -load_pins $loads \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name gate_enable -net_name gate_enable_net
    set buffer_instance [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    incr inserted
    puts [format "gate enables: %s and %d more behind %s, worst %.1f ps before, %.1f ps on estimated wires" \
      $name [expr {[llength $loads] - 1}] [get_full_name $buffer_instance] $before [gate_enable_slack $loads]]
  }
  puts "gate enables: [llength $names] below the margin, $inserted buffers inserted"
  return $inserted
}

global_route -start_incremental
if {$stage eq "eco" && $level eq "TOP"} {
  mend_gate_enables $::env(SETUP_MARGIN_ECO_$level) BUFx8_ASAP7_75t_L
}
if {$stage eq "eco"} {
  # The repair sizes its new wires by wire load models. At the top a BUFx2 repeater that it put
  # before a partition pin reached 43.5 ps against the pin's 34.7 ps ramp limit once routed (top
  # run 19), so its repeaters there start at BUFx4.
  set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  if {$level eq "TOP"} { set_dont_use $weak_buffers }
  repair_design -slew_margin $::env(SLEW_MARGIN_ECO_$level)
  if {$level eq "TOP"} { unset_dont_use $weak_buffers }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_ECO_$level) -skip_buffer_removal
}

# The top's fast rounds keep hold repair off the nets into the partitions. The hold session after
# the tree leaves them free, since the routing session's setup repair at SS comes after it.
set kept {}
if {$stage eq "eco_hold" && $level eq "TOP"} { set kept [keep_partition_input_nets] }
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
if {[llength $kept]} { unset_dont_touch $kept }

# HOLD LEFTOVERS
# Hold repair can leave an endpoint below its margin (RSZ-0064) where setup has room: partition
# run 30 kept band[1] at 10.1 ps of hold at FF with 45 ps of setup slack at SS. Each such endpoint
# gets a buffer ahead of its pin, one at a time, while its setup slack at the slow corner stays
# above the margin. A session without the slow corner cannot see that slack and leaves them.
proc mend_hold {hold_margin setup_margin buffer} {
  set scenes [sta::scenes]
  if {"slow" ni $scenes || "fast" ni $scenes} {
    puts "hold leftovers: not mended, the session lacks the slow or the fast corner"
    return 0
  }
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.05}]]
  set pins [lmap end $ends { get_full_name [$end pin] }]
  set inserted 0
  foreach name $pins {
    set pin [get_pins $name]
    for {set round 0} {$round < 4} {incr round} {
      set hold [endpoint_slack $pin min fast]
      set setup [endpoint_slack $pin max slow]
      if {$hold >= $hold_margin || $setup < $setup_margin + 30.0} break
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -net [get_full_name $net] -load_pins [list $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name hold_mend -net_name hold_mend_net
      incr inserted
    }
    puts [format "hold leftovers: %s at %.1f ps of hold (fast), %.1f ps of setup (slow)" $name \
      [endpoint_slack $pin min fast] [endpoint_slack $pin max slow]]
  }
  puts "hold leftovers: [llength $pins] endpoints below the margin, $inserted buffers inserted"
  return $inserted
}
mend_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) BUFx2_ASAP7_75t_L
# Unchanged cells stay locked through legalization, so that only new and resized cells move. Tap
# cells moved when every cell was free (top run 13).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added, wires of $touched more nets removed"
global_route -end_incremental -congestion_report_file [file dirname $::env(OUTPUT)]/congestion_eco.rpt

# ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the edits did not
# touch. That net's wires and those of every net on the same instance are removed and the route is
# run again, at most three times.
proc destroy_instance_wires {block escaped} {
  # The database keeps the escaped hierarchy separators, but not always the escaped brackets.
  set inst "NULL"
  foreach name [list $escaped [string map {"\\\[" "\[" "\\\]" "\]"} $escaped] [string map {"\\" ""} $escaped]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} break
  }
  if {$inst eq "NULL"} { error "eco: no instance $escaped from the router's message" }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The error's text reaches only the log, so the router's output is also kept in a string.
proc route_once {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [file dirname $::env(OUTPUT)]/route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} { return "" }
  set escaped ""
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $line -> found]} { set escaped $found }
  }
  if {$message ne "DRT-1231" || $escaped eq ""} { error "eco: detailed route failed: $message" }
  return $escaped
}

set attempt 0
while {[set escaped [route_once]] ne ""} {
  incr attempt
  if {$attempt > 3} { error "eco: detailed route still stops on DRT-1231 after three attempts" }
  puts "eco: route attempt $attempt stopped on DRT-1231 at $escaped; wires of [destroy_instance_wires $block $escaped] nets removed"
}
if {![design_is_routed]} { error "unrouted nets after the ECO route" }
write_db $::env(OUTPUT)

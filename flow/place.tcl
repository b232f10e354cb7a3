source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set report_dir [file dirname $::env(OUTPUT)]

source flow/constraints.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Without it, repair left the net from a south-row
# partition's scan output to the top's north edge unbuffered (46.8 fF, 748 ps of slew at the port).
# At the top, the band inputs' buffers find rows in the strip along the north edge.
buffer_ports

# PARTITION PIN BUFFERS
# The partition is timed with a BUFx4_ASAP7_75t_L behind 10 fF on every spine-side input, and its
# views carry the ramp that this gives at SS (about 35 ps) as the pin's limit. Repair met it only
# by chance where a wire reached the pin from afar: on top run 21 the last ECO round put a BUFx4f
# repeater next to its driver, 34 um from the pin of u_band1/cfg_tone_upper[10], which then saw
# 35.6 ps against 34.7 ps. The top therefore drives every spine-side partition input that switches
# from a BUFx4_ASAP7_75t_L of its own, placed at the pin outside the partition, as the budget
# assumes. The band inputs on the partitions' north edges have a ramp budget of their own, and the
# clock pins have their own buffers.
if {$::env(DESIGN) eq "brc_top"} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "brc_band"} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      if {$name eq "clk" || [string match in_* $name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue
      # One micron outside the partition's edge, on the side where the pin lies
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      set dx [expr {$x - $centre_x}]
      set dy [expr {$y - $centre_y}]
      if {abs($dx) * ([$box yMax] - [$box yMin]) >= abs($dy) * ([$box xMax] - [$box xMin])} {
        set x [expr {$dx > 0 ? [$box xMax] + $units : [$box xMin] - 2 * $units}]
      } else {
        set y [expr {$dy > 0 ? [$box yMax] + $units : [$box yMin] - 2 * $units}]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$name] \
        -buffer_name pin_buffer_$pin_buffers -net_name pin_buffer_net \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      incr pin_buffers
    }
  }
  puts "partition pin buffers: $pin_buffers"

  # PARTITION OUTPUT BUFFERS
  # The partition is timed with the SDC's 5 fF on every output, and its views carry that load as
  # the pin's limit. Top run 30's ECO round sized up a spine register behind u_band2/out_data[39]
  # (to SDFHx4) after the round's slew and load repair, and sign-off read 5.8 fF on the pin. Each
  # partition output that has a load therefore drives one BUFx2_ASAP7_75t_L of its own, placed
  # at the pin outside the partition, which takes the net's wire and loads.
  set output_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "brc_band"} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      set dx [expr {$x - $centre_x}]
      set dy [expr {$y - $centre_y}]
      if {abs($dx) * ([$box yMax] - [$box yMin]) >= abs($dy) * ([$box xMax] - [$box xMin])} {
        set x [expr {$dx > 0 ? [$box xMax] + $units : [$box xMin] - 2 * $units}]
      } else {
        set y [expr {$dy > 0 ? [$box yMax] + $units : [$box yMin] - 2 * $units}]
      }
      # With -net the buffer goes right after the net's driver, the partition pin, and takes every load.
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -buffer_name output_buffer_$output_buffers -net_name output_buffer_net \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      incr output_buffers
    }
  }
  puts "partition output buffers: $output_buffers"
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1

write_db $::env(OUTPUT)

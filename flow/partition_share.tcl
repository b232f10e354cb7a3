# PARTITION INPUT SHARE
# The partition's SDC gives each spine-side input 639.9 ps after the spine registers' mean clock
# (its input delay), and flat timing holds the top to that share. The top's sessions time the pin
# against the partition's view instead, which counts the partition's own path and allowed more:
# in top run 34 the reset reached u_band1/rst_n 649.8 ps after the mean, with 61.6 ps of slack
# against the view, and flat timing failed it. Where the share is the tighter bound, the pin gets a
# set_max_delay whose required time is the mean plus the share: the delay counts from the launch
# edge and the tool adds the capture side's terms (the partition's clock latency, uncertainty,
# pessimism removal and the view's setup) to it, so those terms come off first. Called at the slow
# corner, once the tree is built and parasitics are set.
proc bound_partition_inputs {share} {
  set mean [mean_clock_arrival clk]
  set period [get_property [get_clocks clk] period]
  set bounded 0
  set worst ""
  foreach inst [get_cells u_band*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "clk" || [string match in_* $name] || [string match scan_* $name]} continue
      set ends [find_timing_paths -to $pin -path_delay max]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {[$end is_unconstrained] || ![$end is_check]} continue
      set required [sta::time_sta_ui [$end data_required_time]]
      set bound [expr {$mean + $share}]
      if {$bound >= $required} continue
      set_max_delay [expr {$bound - ($required - $period)}] -to $pin
      incr bounded
    }
  }
  puts [format "partition input share: %d pins bounded to %.1f ps after the clk registers' mean (%.1f ps)" \
    $bounded $share $mean]
  return $bounded
}

source flow/clock_pins.tcl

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

# BAND INPUT HOLD SHARE
# A band input's path from the block's port must reach the partition pin no earlier than the
# partition's mean register clock, which flat timing holds the top to. The partition's view allows
# far earlier, so the top's hold repair never saw this share, and a fixed count of delay buffers
# behind the north row's port buffers met it until the partitions' clocks moved by 25 ps between
# releases. Each band input pin gets a set_min_delay whose required time is the partition's clock
# pin arrival plus its view's insertion delay, with the capture side's terms taken off as above,
# so that hold repair gives each pin the delay that it needs. Called with one corner loaded.
proc bound_band_input_hold {views} {
  if {[llength [sta::scenes]] != 1} { error "band input hold share: bound with [llength [sta::scenes]] corners loaded" }
  set corner [lindex [sta::scenes] 0]
  set insertion [partition_insertion $views/brc_band_$corner.lib]
  set bounded 0
  set pins 0
  foreach inst [get_cells -filter "ref_name == brc_band" u_band*] {
    set bound [expr {[pin_latency "[get_name $inst]/clk" $corner] + $insertion}]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![string match in_* [get_property $pin lib_pin_name]]} continue
      set ends [find_timing_paths -to $pin -path_delay min]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {$end eq "NULL" || [$end is_unconstrained] || ![$end is_check]} continue
      incr pins
      set required [sta::time_sta_ui [$end data_required_time]]
      if {$bound <= $required} continue
      set_min_delay [expr {$bound - $required}] -to $pin
      incr bounded
    }
  }
  puts [format "band input hold share: %d of %d pins bounded to their partition's clock pin plus %.1f ps (%s)" \
    $bounded $pins $insertion $corner]
  return $bounded
}

# BAND INPUT SETUP SHARE
# Flat timing holds a band input to its share of the period at SS, counted from its partition's
# mean register clock, and the partition's view allows more here too: in top run 44 a hold buffer
# ahead of u_band3's M7 wires took in_i[9] to 684.7 ps against a share of 550 ps, with 23.0 ps of
# slack against the view. Each band input pin gets a set_max_delay whose required time is the
# partition's clock pin arrival plus its view's insertion delay plus the share, with the capture
# side's terms taken off as above. Called with the slow corner alone loaded.
proc bound_band_input_setup {views share} {
  if {[llength [sta::scenes]] != 1} { error "band input setup share: bound with [llength [sta::scenes]] corners loaded" }
  set corner [lindex [sta::scenes] 0]
  set insertion [partition_insertion $views/brc_band_$corner.lib]
  set period [get_property [get_clocks clk] period]
  set bounded 0
  set pins 0
  foreach inst [get_cells -filter "ref_name == brc_band" u_band*] {
    set bound [expr {[pin_latency "[get_name $inst]/clk" $corner] + $insertion + $share}]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![string match in_* [get_property $pin lib_pin_name]]} continue
      set ends [find_timing_paths -to $pin -path_delay max]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {$end eq "NULL" || [$end is_unconstrained] || ![$end is_check]} continue
      incr pins
      set required [sta::time_sta_ui [$end data_required_time]]
      if {$bound >= $required} continue
      set_max_delay [expr {$bound - ($required - $period)}] -to $pin
      incr bounded
    }
  }
  puts [format "band input setup share: %d of %d pins bounded to their partition's clock pin plus %.1f + %.1f ps (%s)" \
    $bounded $pins $insertion $share $corner]
  return $bounded
}

# NETS INTO THE PARTITIONS, IN FAST ROUNDS
# A session with the fast corner alone repairs hold without seeing setup at SS. In top run 44 the
# second ECO round put a BUFx2_R between a south band input's port buffer and its M7 wire to the
# partition (154 ps at SS), and the fourth one put another behind the spine's reset register,
# which took rst_n of u_band0 9.1 ps over its share in flat timing. Such a session therefore keeps
# hold repair off the nets that lead into each partition input: the pin's net and the repeater
# tree behind it, up to the register or gate that drives it, or up to the port net, which stays
# free, so that a band input's hold delay goes in ahead of its port buffer. Scan inputs, and nets
# that also feed a register's scan input, stay free.
proc keep_partition_input_nets {} {
  set nets [dict create]
  foreach inst [get_cells -filter "ref_name == brc_band" u_band*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "clk" || [string match scan_* $name]} continue
      set net [get_nets -quiet -of_objects $pin]
      while {$net ne "" && ![llength [get_ports -quiet -of_objects $net]]} {
        if {[dict exists $nets [get_full_name $net]]} break
        if {[llength [get_pins -quiet -of_objects $net -filter "lib_pin_name == SI"]]} break
        dict set nets [get_full_name $net] $net
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set library_cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
        if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} break
        set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
    }
  }
  set kept [dict values $nets]
  if {[llength $kept]} { set_dont_touch $kept }
  puts "partition input nets: [llength $kept] kept from hold repair"
  return $kept
}

# MACRO CLOCK PINS
# Clock pins of macros (banks, partitions) on the ungated clock, taken off their net before the tree
# is built. A bank whose pin hangs on a clock gate keeps gate and pin connected, and the gate's
# clock input comes off instead: without its pin the gated net has no load, and the builder would
# never see the bank. Returns a list of {iterm net}, the iterm being the macro's pin or its gate's.
proc detach_macro_clocks {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set gate [macro_clock_gate [$iterm getNet]]
    if {$gate ne ""} {
      set iterm [$gate findITerm CLK]
      if {[$iterm getNet] eq "NULL"} continue
    }
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "macro clocks: [llength $detached] pins detached"
  return $detached
}

# The clock gate that drives a macro's clock net, or "".
proc macro_clock_gate {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} { return [$driver getInst] }
  }
  return ""
}

# Nets of the tree below a root net, through buffers and inverters only, so that no net behind a
# clock gate is among them.
proc ungated_tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Each detached pin is clocked beside the leaf net of the ungated tree whose nearest register is
# closest to it, so that the macro is clocked with the registers around it. The pin gets a buffer of
# its own, of the leaf buffer's kind and fed from the leaf buffer's input net, rather than a place on
# the leaf net: a bank's clock pin on a leaf net gave that leaf's registers up to 59.7 ps of slew at
# TT (partition run 19, limit 60), against at most 31 ps on every leaf net without one.
# A gated bank takes the leaf buffer's input net at its gate's clock input, and keeps the buffer
# behind the gate: an ICGx2 driving the 25 fF pin alone gives about 90 ps of slew at TT.
proc attach_macro_clocks {block detached} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach item $detached {
    lassign $item iterm root
    set gate ""
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    } else {
      set gate [$iterm getInst]
      set pin ""
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} { set pin $load }
      }
      if {$pin eq ""} { error "clock gate [$gate getName] drives no macro" }
    }
    lassign [$pin getAvgXY] -> x y
    set best ""
    set best_distance 1e18
    foreach net [ungated_tree_nets $root] {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getMTerm] getName] ne "CLK"} continue
        if {![string match SDFH* [[[$sink getInst] getMaster] getName]]} continue
        lassign [$sink getAvgXY] -> sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} { error "no register on the ungated tree of [$root getName]" }
    set leaf_buffer ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} { set leaf_buffer [$candidate getInst] }
    }
    if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
      error "leaf net [$best getName] has no buffer driving it"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set name "[[$pin getInst] getName]_clock_buffer"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$gate eq ""} {
      [$buffer findITerm A] connect $parent
    } else {
      set gated [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $gated
      $iterm connect $parent
    }
    $pin connect $net

    # Beside the pin, outside the macro, the gate one step further out; detailed placement
    # legalises both.
    set box [[$pin getInst] getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
      set bx [expr {[$box xMax] + 2 * $units}]
      set step [expr {2 * $units}]
    } else {
      set bx [expr {[$box xMin] - 3 * $units}]
      set step [expr {-3 * $units}]
    }
    $buffer setLocation $bx [expr {$y - $units / 2}]
    $buffer setPlacementStatus PLACED
    if {$gate ne ""} {
      $gate setLocation [expr {$bx + $step}] [expr {$y - $units / 2}]
      $gate setPlacementStatus PLACED
    }
    puts [format "macro clock: %s/clk on its own %s%s from %s, beside leaf %s, nearest register %.1f um away" \
      [[$pin getInst] getName] [[$leaf_buffer getMaster] getName] \
      [expr {$gate eq "" ? "" : " behind [$gate getName]"}] [$parent getName] [$best getName] \
      [expr {$best_distance / double($units)}]]
  }
}

# PARTITION CLOCK PINS
# Insertion delay of a hardened partition at a corner, midway between the clock tree paths of its
# timing view, in the view's time unit (ps).
proc partition_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in $view"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Clock latency at a pin at one corner, in ps, midway between early and late.
proc pin_latency {name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $latencies {
    if {[dict exists $corners $corner]} { return [sta::time_sta_ui [dict get $corners $corner]] }
  }
  error "no clock arrival at $name"
}

# Each partition's clock pin gets a buffer of its own beside the pin. The buffer is fed from a net of
# the ungated tree that reaches its loads no later than the registers' mean arrival less the
# partition's own insertion delay and the buffer's delay, the nearest such net in time and place.
# The registers inside and outside the partition are then clocked together.
proc attach_partition_clocks {block detached corner view buffer buffer_delay} {
  set insertion [partition_insertion $view]
  set mean [mean_clock_arrival clk $corner]
  set target [expr {$mean - $insertion - $buffer_delay}]
  puts [format "partition clocks: register mean %.1f ps, partition insertion %.1f ps, net target %.1f ps" \
    $mean $insertion $target]
  set master [[ord::get_db] findMaster $buffer]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach item $detached {
    set root_name [[lindex $item 1] getName]
    lassign $item iterm root
    lassign [$iterm getAvgXY] -> x y
    set best $root
    set best_latency 0.0
    set best_cost 1e18
    foreach net [ungated_tree_nets $root] {
      set load ""
      set distance 1e18
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        if {$load eq ""} { set load "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
        lassign [$sink getAvgXY] -> sx sy
        set distance [expr {min($distance, (abs($sx - $x) + abs($sy - $y)) / double($units))}]
      }
      if {$load eq ""} continue
      set latency [pin_latency $load $corner]
      # A net far from the pin costs its wire, taken at 0.3 ps/um.
      set cost [expr {$target - $latency + 0.3 * $distance}]
      if {$latency <= $target && $cost < $best_cost} {
        set best $net
        set best_latency $latency
        set best_cost $cost
      }
    }
    # With no tree net early enough, the buffer is fed from an early root of its own beside the
    # clock port, so that the port's net carries two loads only. Four partition buffers on the port's
    # net gave it 154 ps of slew (top run 11).
    if {$best eq $root} {
      set early [$block findNet "${root_name}_early"]
      if {$early eq "NULL"} {
        set early_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "${root_name}_early_root"]
        [$early_root findITerm A] connect $root
        set early [odb::dbNet_create $block "${root_name}_early"]
        $early setSigType CLOCK
        [$early_root findITerm Y] connect $early
        set port [lindex [$root getBTerms] 0]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $early_root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(3.0 * $units)}]
        $early_root setPlacementStatus PLACED
        puts "partition clocks: early root [$early_root getName] beside the clock port"
      }
      set best $early
    }
    set partition [[$iterm getInst] getName]
    set driver [odb::dbInst_create $block $master "${partition}_clock_buffer"]
    [$driver findITerm A] connect $best
    set net [odb::dbNet_create $block "${partition}_clk"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] -> x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts [format "partition clock: %s/clk through %s from %s, %.1f ps at its loads" $partition [$driver getName] \
      [$best getName] [expr {max($best_latency, 0.0)}]]
  }
}

# Partition registers' arrival against the other registers' mean, for the log.
proc report_partition_clocks {block detached corner view} {
  set insertion [partition_insertion $view]
  set mean [mean_clock_arrival clk $corner]
  foreach item $detached {
    set inst [[lindex $item 0] getInst]
    set latency [pin_latency "[$inst getName]/clk" $corner]
    puts [format "partition clock: %s at %s, pin %.1f ps + insertion %.1f ps against register mean %.1f ps: offset %+.1f ps" \
      [$inst getName] $corner $latency $insertion $mean [expr {$latency + $insertion - $mean}]]
  }
}

# UNGATED LEAVES
# The builder balances the branches behind clock gates only coarsely against the free ones: in top
# run 11 the registers on free leaves were clocked at 320 to 340 ps at the slow corner, those behind
# gates at 380 to 460 ps, so the output registers missed the port skew limit by 27 ps. Each free
# leaf whose registers come more than the tolerance early against the gated registers' mean gets
# buffers ahead of its leaf buffer, one at a time, each driving the next alone, until it is within
# the tolerance. A net that also drives other buffers or gates first gets a buffer for its
# registers alone, so that the delay reaches no gated branch. New instances and nets get names of
# their own, since a net and an instance of one name break the SPEF reader.
proc register_latencies {clock corner} {
  set found {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} { error "no register latencies for $clock" }
  # Keyed by the database's names, which keep the netlist's escaped hierarchy separators.
  dict for {pin corners} [dict get $latencies $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $found
}

proc balance_free_leaves {block root clock corner buffer tolerance} {
  set latencies [register_latencies $clock $corner]
  set leaves {}
  set free {}
  foreach net [ungated_tree_nets $root] {
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $latencies $name]} { lappend sinks $name } else { incr others }
    }
    if {[llength $sinks]} {
      dict set leaves [$net getName] [list $sinks $others]
      lappend free {*}$sinks
    }
  }
  set gated {}
  dict for {name latency} $latencies {
    if {$name ni $free} { lappend gated $latency }
  }
  if {![llength $gated]} { return 0 }
  set target [expr {[::tcl::mathop::+ {*}$gated] / [llength $gated]}]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  dict for {name item} $leaves {
    lassign $item sinks others
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    for {set round 0} {$round < 8} {incr round} {
      set sum 0.0
      foreach sink $sinks { set sum [expr {$sum + [pin_latency $sink $corner]}] }
      set mean [expr {$sum / [llength $sinks]}]
      if {$mean >= $target - $tolerance} break
      # A net that also feeds other buffers or gates first gets a buffer of its own for its
      # registers, so that the delay reaches them alone.
      if {$others} {
        lassign [$driver getLocation] x y
        set pins [lmap sink $sinks { sta::find_pin $sink }]
        set new [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -net [$net getName] -load_pins $pins \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name "[$net getName]_registers" -net_name "[$net getName]_registers_net"]
        set driver [sta::sta_to_db_inst $new]
        [[$driver findITerm Y] getNet] setSigType CLOCK
        set others 0
        incr inserted
        continue
      }
      lassign [$driver getLocation] x y
      set new [insert_buffer -buffer_cell $buffer -load_pins [list [sta::find_pin "[$driver getName]/A"]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_delay -net_name clock_delay_net]
      set driver [sta::sta_to_db_inst $new]
      [[$driver findITerm Y] getNet] setSigType CLOCK
      incr inserted
    }
  }
  puts [format "free leaves: %d nets with registers, gated registers' mean %.1f ps, %d buffers inserted" \
    [dict size $leaves] $target $inserted]
  return $inserted
}

# CLOCK DIVIDER
# The AXI registers hang below the divider's clock gate, a second tree and their own lane gates, so
# in top run 11 they were clocked 180 ps after the clk registers' mean. The divider's gate moves up
# the ungated tree to the net that brings the AXI registers' mean nearest to the clk registers',
# allowing for the wire at 0.3 ps/um, and passing it by the tolerance at most. A search that never
# passed it took a net 31.6 ps early where one 5.5 ps late was at hand, and the top's hold repair
# after the tree then doubled, most of it on paths from the register file into the shadow.
proc retap_gate {block root gate_pin clock generated corner tolerance} {
  set mean [mean_clock_arrival $clock $corner]
  set generated_mean [mean_clock_arrival $generated $corner]
  set gate_latency [pin_latency $gate_pin $corner]
  set target [expr {$gate_latency - ($generated_mean - $mean)}]
  set iterm [sta::sta_to_db_pin [get_pins $gate_pin]]
  lassign [$iterm getAvgXY] -> x y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set best [$iterm getNet]
  set best_latency $gate_latency
  set best_cost 1e18
  # The port's own net is left out, since its slew is the outside driver's.
  foreach net [lrange [ungated_tree_nets $root] 1 end] {
    set load ""
    set distance 1e18
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      if {$load eq ""} { set load "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
      lassign [$sink getAvgXY] -> sx sy
      set distance [expr {min($distance, (abs($sx - $x) + abs($sy - $y)) / double($units))}]
    }
    if {$load eq ""} continue
    set latency [pin_latency $load $corner]
    # Without a net early enough, the earliest one serves.
    set cost [expr {$latency <= $target + $tolerance ? abs($target - $latency) + 0.3 * $distance : 1e9 + $latency}]
    if {$cost < $best_cost} {
      set best $net
      set best_latency $latency
      set best_cost $cost
    }
  }
  puts [format "clock divider: %s at %.1f ps, %s mean %.1f ps against %s mean %.1f ps; target %.1f ps, moved to %s at %.1f ps" \
    $gate_pin $gate_latency $generated $generated_mean $clock $mean $target [$best getName] $best_latency]
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
}

# LONG CLOCK NETS
# The builder left some nets behind clock gates spanning 40 um from one buffer, and their far pins
# saw 73 ps of slew at TT against 60 ps (top run 13). Each clock net driven by a buffer whose loads
# span more than the limit is split in two along its longer side, and each half gets a buffer of
# its own at its centre, so both halves keep about the same delay.
proc split_long_clock_nets {block limit buffer} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list [expr {double($x) / $units}] [expr {double($y) / $units}] $iterm]
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $loads] < 4} continue
    # Trunk nets, which feed buffers, are left to the builder, but a register that it hangs on one
    # far from the buffer gets a relay beside it. Partition run 15 had one 46 um from its trunk
    # buffer, with 60.2 ps of slew at TT. Clock gates keep their place, since the builder balanced
    # the branch behind each.
    set buffers [llength [lsearch -all -regexp [lmap load $loads { [[[lindex $load 2] getInst] getMaster] getName }] {^BUF}]]
    if {$buffers > 2} {
      lassign [$driver getLocation] dx dy
      foreach load $loads {
        lassign $load x y iterm
        if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        if {abs($dx / double($units) - $x) + abs($dy / double($units) - $y) <= $limit} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set new [insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [list $pin] -location [list $x $y] \
          -buffer_name clock_relay -net_name clock_relay_net]
        [[[sta::sta_to_db_inst $new] findITerm Y] getNet] setSigType CLOCK
        incr split
      }
      continue
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # Loads close together but far from their driver get one buffer among them. A gated net's
    # buffer sat 40 um from its 22 registers (72.0 ps of slew at TT, top run 14).
    if {$width + $height <= $limit} {
      set cx [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
      lassign [$driver getLocation] dx dy
      if {abs($dx / double($units) - $cx) + abs($dy / double($units) - $cy) <= $limit} continue
      set pins [lmap load $loads { sta::find_pin "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]" }]
      set new [insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins -location [list $cx $cy] \
        -buffer_name clock_relay -net_name clock_relay_net]
      [[[sta::sta_to_db_inst $new] findITerm Y] getNet] setSigType CLOCK
      incr split
      continue
    }
    set axis [expr {$width > $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set cx [expr {[::tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set cy [expr {[::tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set pins [lmap load $group { sta::find_pin "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]" }]
      set new [insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins -location [list $cx $cy] \
        -buffer_name clock_split -net_name clock_split_net]
      [[[sta::sta_to_db_inst $new] findITerm Y] getNet] setSigType CLOCK
    }
    incr split
  }
  puts "long clock nets: $split nets over $limit um split in two or relayed, or trunk loads relayed"
  return $split
}

# CLOCK GATES
# Each clock gate moves to the centre of the registers it clocks before the tree is built, so that
# the tree builder drives the gated branch from where its registers are. Top run 25 had the
# shadow's loop gate 14.5 um from the centre of its 114 registers, which spread over 74 x 37 um, and
# several of the CORDIC's gates 45 to 71 um from theirs; the worst setup path launched 146 ps after
# it captured. Gates named in skip keep their place, and so do gates of fewer than `minimum`
# registers: the register file's lane gates (eight registers each, on axi_clk) got a tree of two
# levels once moved, and their registers missed hold at FF from the AXI and scan inputs by up to
# 4.9 ps (top run 27). Legalized by the caller.
proc place_clock_gates {block skip minimum} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set skipped 0
    foreach pattern $skip { if {[string match $pattern [$inst getName]]} { set skipped 1 } }
    if {$skipped} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] -> x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < $minimum} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
    $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    set total [expr {$total + $distance / double($units)}]
    incr moved
  }
  puts [format "clock gates: %d moved to their registers' centre, %.1f um on average" $moved \
    [expr {$moved ? $total / $moved : 0.0}]]
  return $moved
}

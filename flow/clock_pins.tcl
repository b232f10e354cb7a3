# MACRO CLOCK PINS
# Clock pins of macros (banks, partitions) on the ungated clock, taken off their net before the tree
# is built. Returns a list of {iterm net}.
proc detach_macro_clocks {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "macro clocks: [llength $detached] pins detached"
  return $detached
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

# Each detached pin joins the leaf net of the ungated tree whose nearest register is closest to it,
# so that the macro is clocked with the registers around it.
proc attach_macro_clocks {block detached} {
  foreach item $detached {
    lassign $item iterm root
    lassign [$iterm getAvgXY] -> x y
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
    $iterm connect $best
    puts [format "macro clock: %s/clk on %s, nearest register %.1f um away" [[$iterm getInst] getName] \
      [$best getName] [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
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


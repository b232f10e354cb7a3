set failures 0
set notes {}

proc fail {message} {
  global failures
  puts "flat_timing: FAIL $message"
  incr failures
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "flat_timing: [expr {[info exists ::env($variable)] ? $::env($variable) : $variable} ] is missing"
    puts "flat_timing: FAIL"
    exit 1
  }
  return $::env($variable)
}

set corner $::env(CORNER)
set top_netlist [require_file TOP_NETLIST]
set band_netlist [require_file BAND_NETLIST]
set top_spef [require_file TOP_SPEF]
set band_spef [require_file BAND_SPEF]
set sdc [require_file SDC]
set budget_document [require_file BUDGETS]
set parasitics $::env(PARASITICS)
set copies {u_band0 R0 u_band1 R0 u_band2 MY u_band3 MY}  ;# as the top floorplan places them

# BUDGETS
# Rows of the port table in the budget document: ports, direction, outside max and min, the
# partition's share, the load outside and, on inputs, the ramp at the pin. Every row but the clock's
# must parse.
set handle [open $budget_document]
set text [read $handle]
close $handle
set start [string first "Budgets by port" $text]
set table [string first ".. list-table::" $text $start]
if {$start < 0 || $table < 0} {
  fail "no port table in $budget_document"
  exit 1
}
if {![regexp {\* - clock period\s+- ([0-9.]+)} $text -> budget_period]} {
  fail "no clock period in $budget_document"
  exit 1
}
# An empty cell, such as an output's ramp, still counts.
set rows {}
set row {}
set cell ""
set open 0
foreach line [lrange [split [string range $text $table end] "\n"] 3 end] {
  if {[regexp {^   \* - (.*)$} $line -> first]} {
    if {$open} { lappend row [string trim $cell] }
    if {[llength $row]} { lappend rows $row }
    set row {}
    set cell $first
    set open 1
  } elseif {[regexp {^     -(?: (.*))?$} $line -> next]} {
    lappend row [string trim $cell]
    set cell $next
  } elseif {[regexp {^       (.*)$} $line -> more]} {
    append cell " $more"
  } elseif {[string trim $line] ne ""} {
    break
  }
}
if {$open} { lappend row [string trim $cell] }
if {[llength $row]} { lappend rows $row }

set budgets {}
foreach row [lrange $rows 1 end] {
  lassign $row ports direction edge outside_max outside_min share load ramp
  if {$outside_max eq "clock"} continue
  if {[llength $row] != 8 || ![string is double -strict $outside_max] || ![string is double -strict $share]
      || ![string is double -strict $outside_min] || ![string is double -strict $load]
      || ($direction eq "in" && ![string is double -strict $ramp])} {
    fail "budget row not understood: $row"
    continue
  }
  foreach {match port} [regexp -all -inline {``([a-z_]+)(?:\[\d+:\d+\])?``} $ports] {
    dict set budgets $port [list $direction $outside_max $outside_min $share $ramp]
  }
}
if {[dict size $budgets] == 0} {
  fail "no port budget read from $budget_document"
  exit 1
}

# CROSSING GROUPS
# Scan ports are timed in the shift mode, not here.
set groups {}
dict for {port budget} $budgets {
  lassign $budget direction
  if {[string match scan_* $port]} {
    lappend notes "$port is a scan port and not timed in the functional mode"
    continue
  }
  if {$direction eq "out"} {
    dict lappend groups "partition to spine" $port
  } elseif {$port in {in_i in_q in_valid}} {
    dict lappend groups "band input" $port
  } else {
    dict lappend groups "spine to partition" $port
  }
}

# LIBRARIES
set code [dict get {slow SS fast FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212 1111
foreach vt $::env(LIBRARY_VT) {
  read_liberty $libraries/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
}
read_liberty $libraries/fakeram7_256x32.lib
lappend notes "the bank has one Liberty view (fakeram7_256x32.lib), used at every corner"

# NETLISTS AND PARASITICS
read_verilog $band_netlist
read_verilog $top_netlist
link_design brc_top
foreach {copy orientation} $copies {
  set cells [llength [get_cells $copy/*]]
  if {$cells < 1000} {
    fail "$copy holds $cells cells, so the partition netlist did not link"
  }
}
read_spef $top_spef
foreach {copy orientation} $copies {
  read_spef -path $copy $band_spef
}

# CONSTRAINTS
# The top's port delays count from the mean clock arrival at the spine's registers: the integration
# notes give the chip that reference, and the top's own sign-off, which reads the partitions as
# timing views, measures it so. Read flat, the SDC's at_mean_arrival would take the partitions'
# registers into the mean too, which top run 25 clocks 18 to 25 ps later at SS. The SDC is
# therefore read here with each at_mean_arrival replaced by spine_mean_arrival, which leaves out
# every register inside a partition and otherwise chooses the reference pin as at_mean_arrival
# does: the register clocked on the rising edge nearest the mean.
proc spine_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return [list -clock $name] }
  set times {}
  dict for {pin corners} $pins {
    if {[string match u_band*/* [get_full_name $pin]]} continue
    lappend times [lindex $corners 1]
  }
  if {![llength $times]} {
    fail "no spine register on $name"
    return [list -clock $name]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set all [lindex [dict values $means] 0]
  set ranked {}
  dict for {pin corners} $pins {
    if {[string match u_band*/* [get_full_name $pin]]} continue
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    lappend ranked [list [expr {abs([lindex [dict get $rising $name] 1] - $mean)}] [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "every spine register on $name is clocked inverted"
    return [list -clock $name]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "Reference of the top's port delays on %s: %s, spine registers' mean %.1f ps, all registers' %.1f ps" \
    $name $label [expr {$mean * 1e12}] [expr {$all * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set replaced [regsub -all {\[at_mean_arrival } $text {[spine_mean_arrival } text]
  if {$replaced == 0} {
    fail "no at_mean_arrival in $sdc"
  }
  set flat_sdc [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] flat_timing_[pid].sdc]
  set handle [open $flat_sdc w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $flat_sdc
  file delete $flat_sdc
} else {
  read_sdc $sdc
}
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Every driver with a load must have parasitics, except a tie cell and, while clocks are ideal, a
# clock net, which the placement estimate leaves out.
proc leaf_loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr count }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set excused {unloaded 0 tie 0 clock 0}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} { set pin [sta::get_port_pin $port] }
  }
  if {$pin eq ""} {
    lappend unannotated $name
  } elseif {[leaf_loads $pin] == 0} {
    dict incr excused unloaded
  } elseif {![$pin is_top_level_port] && [string match TIE* [get_property [$pin instance] ref_name]]} {
    dict incr excused tie
  } elseif {$::env(CLOCKS) eq "ideal" && [sta::is_clock $pin]} {
    dict incr excused clock
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]} {
  fail "parasitic annotation report not understood"
} elseif {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, e.g. [lrange $unannotated 0 4]"
}
lappend notes "drivers without parasitics: [dict get $excused unloaded] unloaded, [dict get $excused tie] tie cells,\
  [dict get $excused clock] ideal clock nets"

# The shares add up to the budget's period, less the setup uncertainty
set period [get_property [get_clocks clk] period]
if {abs($period - $budget_period) > 0.05} {
  fail "clk has a period of $period ps, the budgets $budget_period ps"
}

# Mean clock arrival at each copy's registers, the reference of the partition's port delays. With
# ideal clocks it is zero. With a built tree it comes from the latencies that the SDC's own
# sourced script measures for its port delays.
set reference {}
foreach {copy orientation} $copies {
  dict set reference $copy 0.0
}
if {$::env(CLOCKS) eq "propagated"} {
  set latencies [::clock_arrival::latencies]
  foreach {copy orientation} $copies {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies clk] {
      if {![string match $copy/* [get_full_name $pin]]} continue
      set sum [expr {$sum + [lindex $corners 1] * 1e12}]
      incr count
    }
    if {$count == 0} {
      fail "no clocked register found in $copy"
    } else {
      dict set reference $copy [expr {$sum / $count}]
    }
  }
}

# PATHS
# The timer has no vertex at a hierarchical pin, so a path is split at the leaf pin next to it:
# the first pin inside the partition on an input, the driving pin inside it on an output. The
# wire of the net that crosses the pin is therefore counted to the top in both directions.
proc split_path {path_end copy direction} {
  set points [get_property $path_end points]
  set inside {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    if {[string match $copy/* [get_full_name [get_property [lindex $points $i] pin]]]} { lappend inside $i }
  }
  if {![llength $inside]} { return {} }
  if {$direction eq "in"} {
    set at [lindex $inside 0]
    set neighbour [expr {$at - 1}]
  } else {
    set at [lindex $inside end]
    set neighbour [expr {$at + 1}]
  }
  if {$neighbour < 0 || $neighbour >= [llength $points]} { return {} }
  set pin [get_property [lindex $points $neighbour] pin]
  if {[$pin is_top_level_port]} {
    set net [get_full_name $pin]
  } else {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} { return {} }
    set net [get_full_name $net]
  }
  return [list [get_property [lindex $points $at] arrival] $net]
}

proc clock_names {path_end} {
  set names {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $side]
    lappend names [expr {$clock eq "" ? "none" : [sta::get_name $clock]}]
  }
  return $names
}

set rows {}
set all_slack {}
foreach {copy orientation} $copies {
  set offset [dict get $reference $copy]
  dict for {group ports} $groups {
    foreach port $ports {
      lassign [dict get $budgets $port] direction outside_max outside_min share ramp_budget
      set pins [get_pins -quiet $copy/$port]
      if {![llength $pins]} { set pins [get_pins -quiet $copy/$port\[*\]] }
      if {![llength $pins]} {
        fail "$copy has no pin $port"
        continue
      }

      # Top-level net of each pin, and bits that tie cells hold
      set bit_of_net {}
      set constant {}
      foreach pin $pins {
        set net [get_nets -of_objects $pin]
        dict set bit_of_net [get_full_name $net] [get_full_name $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          if {[string match TIE* [get_property $cell ref_name]]} { lappend constant [get_full_name $pin] }
        }
      }

      # The ramp that the top delivers to an input, at the partition's first cells
      set ramp 0.0
      if {$direction eq "in"} {
        foreach pin $pins {
          if {[get_full_name $pin] in $constant} continue
          foreach load [get_pins -quiet -of_objects [get_nets $copy/[regsub "^$copy/" [get_full_name $pin] ""]]] {
            if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
            set ramp [expr {max($ramp, [get_property $load slew_max])}]
          }
        }
      }

      # Setup splits the path into the part before the pin and the part after it, with the
      # partition's mean register clock as reference. The two parts and the slack add up to the
      # period less the setup uncertainty, which the budget's shares also add up to.
      set total [expr {$outside_max + $share}]
      set result [dict create setup {} before 0.0 after 0.0 hold {} hold_before {} hold_after {} setup_bits {} hold_bits {}]
      foreach {check kind} {max setup min hold} {
        set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint]
        foreach path_end $ends {
          set clocks [clock_names $path_end]
          if {$clocks ne {clk clk}} {
            fail "$copy/$port: path from [get_full_name [get_property $path_end startpoint]] runs on clocks $clocks"
            continue
          }
          set split [split_path $path_end $copy $direction]
          if {![llength $split]} {
            fail "$copy/$port: path to [get_full_name [get_property $path_end endpoint]] not split at the partition"
            continue
          }
          lassign $split arrival net
          if {![dict exists $bit_of_net $net]} {
            fail "$copy/$port: path crosses on net $net, which is no pin of the bus"
            continue
          }
          set slack [get_property $path_end slack]
          set before [expr {$arrival - $offset}]
          dict lappend result ${kind}_bits [dict get $bit_of_net $net]
          if {$kind eq "setup"} {
            set after [expr {$total - $slack - $before}]
            if {[dict get $result setup] eq "" || $slack < [dict get $result setup]} { dict set result setup $slack }
            dict set result before [expr {max([dict get $result before], $before)}]
            dict set result after [expr {max([dict get $result after], $after)}]
          } else {
            set after [expr {$slack - $before}]
            foreach {key value} [list hold $slack hold_before $before hold_after $after] {
              if {[dict get $result $key] eq "" || $value < [dict get $result $key]} { dict set result $key $value }
            }
          }
          lappend all_slack $slack
        }
      }

      # Every bit that is not tied must carry a setup and a hold path
      set missing {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {$name in $constant} continue
        foreach kind {setup hold} {
          if {$name ni [dict get $result ${kind}_bits]} { lappend missing "$name ($kind)" }
        }
      }
      if {[llength $missing]} {
        fail "$copy/$port: no path through [llength $missing] pins, e.g. [lrange $missing 0 2]"
      }
      if {[llength $constant] == [llength $pins]} {
        lappend rows [list $group $port $copy $orientation tied]
        continue
      }
      if {[dict get $result setup] eq "" || [dict get $result hold] eq ""} continue

      # Outside is the top's part, with the block's input delay for band inputs
      if {$direction eq "in"} {
        set outside [dict get $result before]
        set inside [dict get $result after]
        set hold_outside [dict get $result hold_before]
        set hold_inside [dict get $result hold_after]
      } else {
        # The top meets hold at its landing registers with the partition's own clock-to-output, so
        # its hold share on an output is the whole path's hold slack.
        set outside [dict get $result after]
        set inside [dict get $result before]
        set hold_outside [dict get $result hold]
        set hold_inside [dict get $result hold_before]
      }
      lappend rows [list $group $port $copy $orientation [dict get $result setup] $outside $outside_max $inside $share \
                      [dict get $result hold] $hold_outside $outside_min $hold_inside $ramp $ramp_budget]
    }
  }
}

# TABLE
puts ""
puts "Flat timing of brc_top with four brc_band copies, corner $corner, functional mode"
puts "Parasitics: $parasitics. Clocks: $::env(CLOCKS)."
foreach note $notes { puts "Note: $note" }
foreach {copy orientation} $copies {
  puts [format "Mean register clock of %s (%s): %.1f ps" $copy $orientation [dict get $reference $copy]]
}
puts ""
set format "%-18s %-14s %-7s %-3s %9s %15s %15s %9s %9s %9s %13s  %s"
puts [format $format group port copy or "setup" "outside/budget" "inside/budget" "hold" "hold out" "hold in" "ramp/budget" verdict]
puts [format $format "" "" "" "" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" ""]
set worst {}
foreach row $rows {
  if {[lindex $row 4] eq "tied"} {
    puts [format $format {*}[lrange $row 0 3] - - - - - - - "tied at the top, no path"]
    continue
  }
  lassign $row group port copy orientation setup outside outside_max inside share hold hold_outside outside_min hold_inside \
    ramp ramp_budget
  set problems {}
  if {$setup < 0} { lappend problems "setup" }
  if {$outside > $outside_max} { lappend problems "top share" }
  if {$inside > $share} { lappend problems "partition share" }
  if {$hold < 0} { lappend problems "hold" }
  if {$hold_outside < $outside_min} { lappend problems "top hold" }
  if {$hold_inside < 0} { lappend problems "partition hold" }
  if {$ramp_budget ne "" && $ramp > $ramp_budget} { lappend problems "ramp" }
  set verdict [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "ok"}]
  if {[llength $problems]} { incr failures }
  puts [format $format $group $port $copy $orientation [format %.1f $setup] \
          [format "%.1f/%.1f" $outside $outside_max] [format "%.1f/%.1f" $inside $share] \
          [format %.1f $hold] [format %.1f $hold_outside] [format %.1f $hold_inside] \
          [expr {$ramp_budget eq "" ? "-" : [format "%.1f/%.1f" $ramp $ramp_budget]}] $verdict]
  foreach {key value} [list setup $setup hold $hold outside_slack [expr {$outside_max - $outside}] \
                         inside_slack [expr {$share - $inside}] hold_outside $hold_outside hold_inside $hold_inside \
                         ramp_slack [expr {$ramp_budget eq "" ? 1e9 : $ramp_budget - $ramp}]] {
    set index [list $group $orientation $key]
    if {![dict exists $worst $index] || $value < [dict get $worst $index]} { dict set worst $index $value }
  }
}

puts ""
puts "Worst per group and orientation (ps): setup slack, top and partition setup budget slack, hold slack, top and partition hold share, ramp budget slack"
foreach group [dict keys $groups] {
  foreach orientation {R0 MY} {
    if {![dict exists $worst [list $group $orientation setup]]} continue
    set values {}
    foreach key {setup outside_slack inside_slack hold hold_outside hold_inside ramp_slack} {
      set value [dict get $worst [list $group $orientation $key]]
      lappend values [expr {$value >= 1e9 ? "-" : [format %.1f $value]}]
    }
    puts [format "  %-18s %-3s %s" $group $orientation [join $values "  "]]
  }
}
if {[llength $all_slack] == 0} {
  fail "no crossing path was found"
}
puts "flat_timing: corner $corner, [llength $rows] bus and copy rows, $failures failures"
puts "flat_timing: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]

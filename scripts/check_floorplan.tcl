# Usage: DESIGN=brc_band|brc_top CHECK_INPUT=placed.odb openroad -exit scripts/check_floorplan.tcl, with the
# flow's settings in the environment (make check-floorplan sets both).
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set design $::env(DESIGN)
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

# Edge and layer of a port's first pin shape.
proc port_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} { return [list north $layer $box] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer $box] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer $box] }
      if {[$box xMin] == [$die xMin]} { return [list west $layer $box] }
      return [list inside $layer $box]
    }
  }
  return [list none none NULL]
}

# Signal ports whose names match a pattern, with their place.
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}

# The scan successor of a net: the first scan pin on it or on the buffer tree that repair built
# below it, as {kind instance pin} or {end port}.
proc scan_successor {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set below [[[$iterm getInst] findITerm Y] getNet]
        if {$below ne "NULL" && [lsearch -exact $nets $below] < 0} { lappend nets $below }
      }
    }
  }
  foreach candidate $nets {
    foreach bterm [$candidate getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list end [$bterm getName]] }
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst QN] }
      if {[string match DLLx* $master] && $pin eq "D"} { return [list latch $inst Q] }
      if {$master eq "brc_band" && [string match scan_in* $pin]} {
        return [list partition $inst [string map {scan_in scan_out} $pin] $pin]
      }
    }
  }
  return {}
}

# A chain from a scan input's net: its steps and the scan output it ends on.
proc trace_chain {net} {
  set steps {}
  while {[llength $steps] < 100000} {
    set next [scan_successor $net]
    if {![llength $next]} { return [list $steps ""] }
    if {[lindex $next 0] eq "end"} { return [list $steps [lindex $next 1]] }
    lassign $next kind inst out pin
    lappend steps [list $kind $inst $pin]
    set net [[$inst findITerm $out] getNet]
    if {$net eq "NULL"} { return [list $steps ""] }
  }
  return [list $steps ""]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ROUTING LAYERS
# Layer limits of the level, and the flow's own setting for it.
set top_layer [expr {$design eq "brc_band" ? "M5" : "M7"}]
set level [expr {$design eq "brc_band" ? "BAND" : "TOP"}]
set setting [lindex [split $::env(SIGNAL_LAYERS_$level) -] end]
check routing_layer_setting [expr {$setting eq $top_layer}] "flow routes to $setting, limit $top_layer"
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} { incr high }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_number} { incr high }
    }
  }
}
check pins_and_grid_layers [expr {$high == 0}] "$high pin or supply shapes above $top_layer"

if {$design eq "brc_band"} {
  # UTILIZATION
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  check utilization [expr {$utilization >= $::env(BAND_UTILIZATION_MIN) && $utilization <= 0.70}] \
    [format "%.1f%% of the core (outline fixed at %.0f%% from synthesis; at least %.0f%% and at most 70%% placed)" \
      [expr {100 * $utilization}] [expr {100 * $::env(BAND_UTILIZATION)}] [expr {100 * $::env(BAND_UTILIZATION_MIN)}]]

  # BANKS
  set banks {}
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend banks $inst } }
  check bank_count [expr {[llength $banks] == 2}] "[llength $banks] banks"
  set west 1
  set mirrored 1
  foreach bank $banks {
    if {[$bank getOrient] ne "MY"} { set mirrored 0 }
    if {[[$bank getBBox] xMin] != [$die xMin]} { set west 0 }
  }
  check bank_orientation $mirrored "[lmap bank $banks { $bank getOrient }] (MY puts the pins towards the logic)"
  check bank_west_edge $west "banks flush with the west edge"

  # KEEP-OUT
  set halo [expr {round($::env(BANK_HALO) * $units)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach bank $banks {
      set keep [$bank getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] && \
          [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} { incr intruders }
    }
  }
  check bank_keepout [expr {$intruders == 0}] "$intruders cells within $::env(BANK_HALO) um of a bank"

  # PINS
  set wrong {}
  set middle {}
  foreach bterm [ports *] {
    lassign [port_place $bterm] edge layer box
    set name [$bterm getName]
    set north [regexp {^in_(i|q|valid)} $name]
    set want [expr {$north ? "north M5" : "east M4"}]
    if {"$edge $layer" ne $want} { lappend wrong $name }
    if {[regexp {^(out_data|clk$)} $name] && $box ne "NULL"} { lappend middle [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
  }
  check pin_sides [expr {![llength $wrong]}] "[llength $wrong] ports off their edge or layer [lrange $wrong 0 4]"
  set centre [expr {([tcl::mathfunc::min {*}$middle] + [tcl::mathfunc::max {*}$middle]) / 2}]
  check output_pins_centred [expr {abs($centre - [um [$die dy]] / 2) < 1.0}] \
    [format "out_data and clk centred at %.2f um, mid-height %.2f um" $centre [expr {[um [$die dy]] / 2}]]

  # SCAN
  set flops {}
  foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 } }
  set plain 0
  foreach inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { incr plain } }
  check all_flops_scan [expr {$plain == 0}] "$plain flops without scan"
  set chains 0
  set lengths {}
  set broken {}
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    lassign [trace_chain [[$block findBTerm "scan_in\[$chains\]"] getNet]] steps last
    if {$last ne "scan_out\[$chains\]"} { lappend broken $chains }
    foreach step $steps { dict incr flops [[lindex $step 1] getName] }
    lappend lengths [llength $steps]
    incr chains
  }
  set missing [llength [dict filter $flops value 0]]
  set repeated [llength [dict filter $flops script {name count} { expr {$count > 1} }]]
  check scan_chain_count [expr {$chains == 8}] "$chains chains"
  check scan_chain_ends [expr {![llength $broken]}] "chains not ending on their own scan_out: $broken"
  check scan_chain_cover [expr {$missing == 0 && $repeated == 0}] \
    "[dict size $flops] flops, $missing in no chain, $repeated in more than one, lengths $lengths"
} else {
  # PARTITIONS
  set partitions {}
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "brc_band"} { dict set partitions [$inst getName] $inst } }
  set expect {u_band0 {R0 west north} u_band1 {R0 west south} u_band2 {MY east north} u_band3 {MY east south}}
  set wrong {}
  dict for {name want} $expect {
    if {![dict exists $partitions $name]} { lappend wrong "$name missing"; continue }
    set inst [dict get $partitions $name]
    set box [$inst getBBox]
    set column [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "inside")}]
    # The north row ends below the strip of rows for the band inputs' port buffers.
    set north_edge [expr {[$die yMax] - round($::env(PORT_STRIP) * $units)}]
    set row [expr {[$box yMax] == $north_edge ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
    if {"[$inst getOrient] $column $row" ne $want} { lappend wrong "$name [$inst getOrient] $column $row" }
  }
  check partition_places [expr {![llength $wrong]}] "expected $expect; wrong: $wrong"

  set west_channel [um [expr {[[[dict get $partitions u_band0] getBBox] yMin] - [[[dict get $partitions u_band1] getBBox] yMax]}]]
  set east_channel [um [expr {[[[dict get $partitions u_band2] getBBox] yMin] - [[[dict get $partitions u_band3] getBBox] yMax]}]]
  check channel_width [expr {$west_channel >= $::env(CHANNEL_WIDTH) && $west_channel <= 10.0 && $west_channel == $east_channel}] \
    [format "%.3f and %.3f um (%.1f to 10 um)" $west_channel $east_channel $::env(CHANNEL_WIDTH)]
  set spine_west [[[dict get $partitions u_band0] getBBox] xMax]
  set spine_east [[[dict get $partitions u_band2] getBBox] xMin]
  set spine_area [expr {[um [expr {$spine_east - $spine_west}]] * [um [$die dy]]}]
  set utilization [expr {$cell_area / $spine_area}]
  check spine_utilization [expr {$utilization <= 0.75}] [format "%.1f%% of the spine column (75%% at most placed)" [expr {100 * $utilization}]]

  # KEEP-OUT
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name partition} $partitions {
      set keep [$partition getBBox]
      if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} { incr intruders }
    }
  }
  check partition_keepout [expr {$intruders == 0}] "$intruders cells over a partition"

  # CHIP TRACKS
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set open 0
  for {set track 0} {$track < $count} {incr track 3} {
    if {![dict exists $blocked [expr {$origin + $track * $step}]]} { incr open }
  }
  check chip_tracks [expr {$open == 0 && [dict size $blocked] > 0}] "[dict size $blocked] M7 tracks blocked, $open of every third left open"

  # PINS
  set wrong {}
  set band_west [um [[[dict get $partitions u_band0] getBBox] xMax]]
  set band_east [um [[[dict get $partitions u_band2] getBBox] xMin]]
  set channel_low [um [[[dict get $partitions u_band1] getBBox] yMax]]
  set channel_high [um [[[dict get $partitions u_band0] getBBox] yMin]]
  set axi_low {}
  set axi_high {}
  foreach bterm [ports *] {
    lassign [port_place $bterm] edge layer box
    set name [$bterm getName]
    if {$box eq "NULL"} { lappend wrong $name; continue }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^band([0-3])_} $name -> band]} {
      set ok [expr {$edge eq "north" && $layer eq "M7" && ($band < 2 ? $x < $band_west : $x > $band_east)}]
    } elseif {[string match sum_* $name]} {
      set ok [expr {$edge eq "south" && $x > $band_west && $x < $band_east}]
    } elseif {[string match s_axi_* $name]} {
      set ok [expr {$edge eq "west" && $layer eq "M6"}]
      lappend axi_low $y
    } else {
      set ok [expr {$edge eq "north" && $x > $band_west && $x < $band_east}]
    }
    if {!$ok} { lappend wrong "$name $edge $layer" }
  }
  check pin_sides [expr {![llength $wrong]}] "[llength $wrong] ports off their place [lrange $wrong 0 3]"
  set axi_centre [expr {([tcl::mathfunc::min {*}$axi_low] + [tcl::mathfunc::max {*}$axi_low]) / 2}]
  check axi_at_channel [expr {$axi_centre > $channel_low && $axi_centre < $channel_high}] \
    [format "AXI pins centred at %.2f um, channel %.2f to %.2f um" $axi_centre $channel_low $channel_high]

  # LANDING REGIONS
  set spans {}
  foreach region [$block getRegions] {
    if {![regexp {^landing_b([0-3])$} [$region getName] -> band]} continue
    set box [lindex [$region getBoundaries] 0]
    dict set spans $band [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
  set axis [expr {($band_west + $band_east) / 2}]
  set symmetric [expr {[dict size $spans] == 4}]
  foreach {left right} {0 2 1 3} {
    if {![dict exists $spans $left] || ![dict exists $spans $right]} { set symmetric 0; continue }
    lassign [dict get $spans $left] lx1 lx2 ly1 ly2
    lassign [dict get $spans $right] rx1 rx2 ry1 ry2
    if {abs(($axis - $lx1) - ($rx2 - $axis)) > 0.01 || abs(($axis - $lx2) - ($rx1 - $axis)) > 0.01 || abs($ly1 - $ry1) > 0.01} { set symmetric 0 }
  }
  check landing_regions_mirrored $symmetric "[dict size $spans] regions, mirror-symmetric about x = [format %.3f $axis] um"

  # SCAN
  set flops {}
  foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 } }
  set plain 0
  foreach inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { incr plain } }
  check all_flops_scan [expr {$plain == 0}] "$plain flops without scan"
  set broken {}
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    lassign [trace_chain [[$block findBTerm "scan_in\[$chains\]"] getNet]] steps last
    set kinds [lmap step $steps { lindex $step 0 }]
    set partition_steps [lmap step [lsearch -all -inline -index 0 $steps partition] { list [[lindex $step 1] getName] [lindex $step 2] }]
    set band [expr {$chains / 4}]
    set k [expr {$chains % 4}]
    set want [list [list u_band$band "scan_in\[[expr {2 * $k}]\]"] [list u_band$band "scan_in\[[expr {2 * $k + 1}]\]"]]
    set latch_before [expr {[lsearch -exact $kinds partition] > 0 && [lindex $kinds [expr {[lsearch -exact $kinds partition] - 1}]] eq "latch"}]
    if {$partition_steps ne $want || !$latch_before || $last ne "scan_out\[$chains\]"} { lappend broken $chains }
    foreach step [lsearch -all -inline -index 0 $steps flop] { dict incr flops [[lindex $step 1] getName] }
    incr chains
  }
  set missing [llength [dict filter $flops value 0]]
  set repeated [llength [dict filter $flops script {name count} { expr {$count > 1} }]]
  check scan_chain_count [expr {$chains == 16}] "$chains chains"
  check scan_chain_route [expr {![llength $broken]}] "chains off their spine segment, lockup latch and partition chains: $broken"
  check scan_chain_cover [expr {$missing == 0 && $repeated == 0}] "[dict size $flops] spine flops, $missing in no chain, $repeated in more than one"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"

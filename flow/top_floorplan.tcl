source flow/platform.tcl
source flow/pins.tcl

read_verilog $::env(INPUT)
link_design $::env(DESIGN)
apply_dont_use
source flow/scan_swap.tcl

# OUTLINE
# Two partitions a column with a channel between the rows, and the spine column between the columns.
# The spine's width is the outline's, fixed at freeze. The upper row and the east column
# start on a multiple of 0.192 um, which keeps the partitions' M4 and M5 pins on the top's tracks in
# either orientation.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set partitions {}
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "brc_band"} {
    dict set partitions [$inst getName] $inst
  } else {
    set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set band_master [[dict get $partitions u_band0] getMaster]
set band_width [expr {double([$band_master getWidth]) / $units}]
set band_height [expr {double([$band_master getHeight]) / $units}]

# A strip of rows runs along the north edge above the north row, for the band inputs' port buffers.
set grid 0.192
# The small allowance keeps a width that already lies on the grid from rounding up a step.
set upper_row [expr {ceil(($band_height + $::env(CHANNEL_WIDTH)) / $grid - 1e-6) * $grid}]
set die_height [expr {$upper_row + $band_height + $::env(PORT_STRIP)}]
set east_column [expr {ceil(($band_width + $::env(SPINE_WIDTH)) / $grid - 1e-6) * $grid}]
set die_width [expr {$east_column + $band_width}]
puts [format "outline: spine %.3f um, channel %.3f um, port strip %.3f um, die %.3f x %.3f um, spine cells %.1f um2 (%.3f of the spine column)" \
  [expr {$east_column - $band_width}] [expr {$upper_row - $band_height}] $::env(PORT_STRIP) $die_width $die_height \
  $spine_area [expr {$spine_area / ($die_height * ($east_column - $band_width))}]]

set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# Band 0 and 1 in the west column as drawn, band 2 and 3 mirrored in the east column, the lower band
# of each pair in the south row.
foreach {name x y orient} [list u_band0 0 $upper_row R0 u_band1 0 0 R0 \
                                u_band2 $east_column $upper_row MY u_band3 $east_column 0 MY] {
  set inst [dict get $partitions $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
# The tap step cuts the rows around macros again, by 2 um unless told, which took the port strip's
# rows over the partitions.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# CHIP TRACKS
# Every third M7 track across the block is left to the chip's own nets by a routing blockage of one
# track's width, which the block's abstract carries.
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set track 0} {$track < $count} {incr track 3} {
  set x [expr {$origin + $track * $step}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [[$block getDieArea] yMax]
  incr reserved
}
puts "chip tracks: $reserved M7 tracks reserved"

# PIN QUERIES
# Centre x of the pins of a partition that a list of top-level ports drive.
proc partition_pin_x {ports} {
  set xs {}
  foreach port $ports {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "brc_band"} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      }
    }
  }
  return $xs
}

# The nearest M7 track that is not kept for the chip, in um.
proc free_m7_track {x} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridPatternX 0] origin count step
  set track [expr {round(($x * $units - $origin) / double($step))}]
  if {$track % 3 == 0} { incr track }
  return [expr {($origin + $track * $step) / double($units)}]
}

# BAND INPUT PINS
# Each band's pins lie on the north edge above the partition that takes them, on M7 tracks that are
# not kept for the chip. The north row's pins sit straight above their partition pins; the south
# row's lie beside them, towards the spine, and run over the north row on M7.
set pitch $::env(PIN_PITCH)
foreach band {0 1 2 3} {
  set ports [concat [ports_matching "band${band}_i*"] [ports_matching "band${band}_q*"] [ports_matching "band${band}_valid"]]
  set xs [partition_pin_x $ports]
  set span [expr {[llength $ports] * $pitch + 2.0}]
  set shift [expr {$band == 1 ? $span : ($band == 3 ? -$span : 0.0)}]
  foreach port $ports x $xs {
    place_pin -pin_name $port -layer M7 -location [list [free_m7_track [expr {$x + $shift}]] $die_height] \
      -pin_size {0.032 0.24} -force_to_die_boundary
  }
}

# SPINE PINS
set spine_centre [expr {($band_width + $east_column) / 2.0}]
set north [concat [ports_matching {clk axi_phase rst_n scan_en}] [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
place_pin_row $north M5 north [expr {$spine_centre - [llength $north] * $pitch / 2.0}] $pitch
set south [concat [ports_matching {sum_valid}] [ports_matching {sum_data*}]]
set south_pitch [expr {min($pitch, floor(($east_column - $band_width - 2.0) / [llength $south] / 0.048) * 0.048)}]
place_pin_row $south M5 south [expr {$spine_centre - [llength $south] * $south_pitch / 2.0}] $south_pitch

# AXI PINS
# On M6 across the west edge, centred on the channel.
set axi [concat [ports_matching {s_axi_*} INPUT] [ports_matching {s_axi_*} OUTPUT]]
set channel_centre [expr {($band_height + $upper_row) / 2.0}]
set axi_pitch 0.128
place_pin_row $axi M6 west [expr {$channel_centre + [llength $axi] * $axi_pitch / 2.0}] -$axi_pitch

# LANDING REGISTERS
# The spine's landing registers of each partition (its samples in the band sum, its tone results in
# the phase error unit) are kept in a region of their own beside that partition's output pins, as
# tall as those pins and wide enough for the registers at 40% density. An inclusive region let other
# cells fill it until legalization found no site for a landing register (DPL-0017). Mirrored
# partitions get mirrored regions, so one port budget holds for all four.
set flop_area 0.3645
set halo 1.08
foreach band {0 1 2 3} {
  set registers [get_cells -quiet "u_spine/*/land_*_b${band}*"]
  if {![llength $registers]} { error "no landing registers found for band $band" }
  set partition [dict get $partitions u_band$band]
  set box [$partition getBBox]
  set ys {}
  foreach iterm [$partition getITerms] {
    if {[regexp {^(out_|tone_)} [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      lappend ys [$pin yMin] [$pin yMax]
      set edge [expr {[$pin xMin] > [$box xMin] + [$box getDX] / 2 ? "east" : "west"}]
    }
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(2.0, [llength $registers] * $flop_area / 0.4 / (($high - $low) / double($units)))}]
  if {$edge eq "east"} {
    set x1 [expr {[$box xMax] + round($halo * $units)}]
    set x2 [expr {$x1 + round($width * $units)}]
  } else {
    set x2 [expr {[$box xMin] - round($halo * $units)}]
    set x1 [expr {$x2 - round($width * $units)}]
  }
  set region [odb::dbRegion_create $block "landing_b$band"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $low $x2 $high
  set group [odb::dbGroup_create $region "landing_b$band"]
  foreach register $registers {
    $group addInst [sta::sta_to_db_inst $register]
  }
  puts [format "landing region b%d: %d registers, %.2f x %.2f um" $band [llength $registers] \
    [expr {($x2 - $x1) / double($units)}] [expr {($high - $low) / double($units)}]]
}

write_db $::env(OUTPUT)

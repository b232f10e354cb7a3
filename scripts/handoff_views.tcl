# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set ::env(CORNERS) $::env(CORNER)
source flow/platform.tcl
read_db $::env(INPUT)
set design $::env(DESIGN)
set output $::env(OUTPUT_DIR)
set view $::env(VIEW)

# TIMING MODEL
# Written as the partition's own views are, without the driving cell and with the scan enable free.
# write_timing_model gives no arcs to ports whose clock is generated inside the block, so the AXI
# ports had none. The session drops axi_clk, and clk then reaches the AXI registers through the
# divider's clock gate, which gives the AXI ports arcs against clk. The SDC is read as before the
# clock tree, so that its port delays name no reference pin: OpenSTA crashed on such a delay once
# its clock was deleted.
if {$view eq "model"} {
  read_spef [file dirname $::env(INPUT)]/final_$::env(CORNER).spef
  set ::abstract_view 1
  read_sdc constraints/${design}_func.sdc
  unset_case_analysis [get_ports scan_en]
  if {[llength [get_clocks -quiet axi_clk]]} {
    delete_generated_clock [get_clocks axi_clk]
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$::env(CORNER) $output/${design}_$::env(CORNER).lib
  report_clock_latency -digits 1
}

# CONSTRAINTS
# The constraints as sign-off reads them, with each port delay's reference pin resolved on this
# layout, so that the files read without the at_mean_arrival procedure.
if {$view eq "sdc"} {
  read_spef [file dirname $::env(INPUT)]/final_$::env(CORNER).spef
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$::env(MODE).sdc
  write_sdc -no_timestamp -digits 4 $output/${design}_$::env(MODE).sdc
}

# ABSTRACT
if {$view eq "abstract"} {
  set bloated $output/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  # CHIP TRACKS
  # The bloated abstract covers the whole of M7. The chip routes its own nets on the tracks that
  # the floorplan keeps for it with full-height M7 obstructions, so M7 is obstructed only between
  # those tracks, one spacing clear of each.
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set kept {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend kept [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $kept]} { error "no full-height M7 obstructions: the floorplan keeps no chip tracks" }
  set spacing [$m7 getSpacing]
  set strips {}
  set x [$die xMin]
  foreach track [lsort -integer -index 0 $kept] {
    lassign $track low high
    if {$low - $spacing > $x} { lappend strips [list $x [expr {$low - $spacing}]] }
    set x [expr {$high + $spacing}]
  }
  if {$x < [$die xMax]} { lappend strips [list $x [$die xMax]] }
  set top [format %.3f [expr {[$die yMax] / double($units)}]]
  set bottom [format %.3f [expr {[$die yMin] / double($units)}]]

  set handle [open $bloated]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set handle [open $output/${design}.lef w]
  set in_obstructions 0
  set in_m7 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^\s*(LAYER|END)\M} $line]} { set in_m7 0 }
    if {$in_m7 && [regexp {^\s*RECT\M} $line]} continue
    puts $handle $line
    if {$in_obstructions && [regexp {^\s*LAYER M7 ;} $line]} {
      foreach strip $strips {
        lassign $strip low high
        puts $handle [format "     RECT  %.3f %s %.3f %s ;" [expr {$low / double($units)}] $bottom \
          [expr {$high / double($units)}] $top]
      }
      set in_m7 1
      incr replaced
    }
  }
  close $handle
  if {$replaced != 1} { error "expected one M7 obstruction layer in $bloated, found $replaced" }
  file delete $bloated
  puts "chip tracks: [llength $kept] kept M7 tracks, [llength $strips] M7 obstruction strips"
}

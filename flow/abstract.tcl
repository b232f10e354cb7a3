# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set ::env(CORNERS) $::env(CORNER)
source flow/platform.tcl
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written without the clock's driving cell, which write_timing_model would count into
# every arc, and with the scan enable free, so that the top sees the scan ports' arcs.
set ::abstract_view 1
read_sdc constraints/$::env(DESIGN)_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set view $::env(OUTPUT_DIR)/$::env(DESIGN)_$::env(CORNER).lib
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $view

# CLOCK TREE PATHS
# Before the partition's own tree is built, the model's clock tree path is the slowest clock gate
# driving its registers unbuffered (about 400 ps), and the top subtracts it from every output
# arc, so the partition's outputs looked 400 ps early. Until the tree exists the view states a
# clock tree path of zero.
if {$::env(ABSTRACT_SOURCE) eq "placed"} {
  set handle [open $view]
  set lines [split [read $handle] "\n"]
  close $handle
  set left 0
  set handle [open $view w]
  foreach line [lrange $lines 0 end-1] {
    if {[string match {*timing_type : m??_clock_tree_path;*} $line]} { set left 2 }
    if {$left && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line]} { incr left -1 }
    puts $handle $line
  }
  close $handle
}
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN).lef
}

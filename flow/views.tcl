# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set ::env(CORNERS) $::env(CORNER)
source flow/platform.tcl
read_db $::env(INPUT)
set directory [file dirname $::env(INPUT)]
read_spef $directory/final_$::env(CORNER).spef

# The views are written without the SDC's driving cell, which write_timing_model would count into
# every arc, and with the scan enable free, so that the top sees the scan ports' arcs.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUTPUT_DIR)/$::env(DESIGN)_$::env(CORNER).lib
report_clock_latency -digits 1
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN).lef
}

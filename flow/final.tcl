source flow/platform.tcl
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set directory [file dirname $::env(OUTPUT)]

# FINAL VIEWS
# Database and DEF come first, since extraction drops the router's patches.
global_connect
write_db $::env(OUTPUT)
write_def $directory/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $directory/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $directory/final_$corner.spef
}

# TIMING
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $directory/final_$corner.spef
}
report_stage final
report_clock_skew -digits 1
report_clock_latency -digits 1

# SETUP FLOOR
# The top's last ECO round repairs hold at the fast corner alone, so nothing before this stage
# times its setup at the slow corner. Below the floor the stage fails and its database goes.
if {[info exists ::env(SETUP_FLOOR)]} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$setup < $::env(SETUP_FLOOR)} {
    file delete $::env(OUTPUT)
    error [format "final: setup WNS %.1f ps at the slow corner is below the floor of %s ps" $setup $::env(SETUP_FLOOR)]
  }
  puts [format "final: setup WNS %.1f ps at the slow corner, floor %s ps" $setup $::env(SETUP_FLOOR)]
}

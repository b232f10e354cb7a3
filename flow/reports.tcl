# STAGE REPORTS
# Setup and hold at every corner of the session, with the worst paths written beside the checkpoint.
proc report_stage {stage} {
  set directory [file dirname $::env(OUTPUT)]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    report_checks -scenes $name -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $directory/${stage}_setup_$name.rpt
    report_checks -scenes $name -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $directory/${stage}_hold_$name.rpt
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  puts "$stage: [llength [get_cells *]] instances"
}

set failures 0

proc fail {message} {
  global failures
  puts "views_readback: FAIL $message"
  incr failures
}

proc figure {label value} {
  puts [format "%-72s %s" $label $value]
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# VIEWS
set views $::env(VIEWS)
set missing {}
foreach name {brc_top.v brc_top_slow.spef brc_top_slow.lib brc_top_func.sdc brc_top_shift.sdc
              brc_band.v brc_band_slow.spef brc_band_slow.lib brc_band_func.sdc} {
  if {![file readable $views/$name]} { lappend missing $name }
}
if {[llength $missing]} {
  puts "views_readback: missing in $views: $missing"
  puts "views_readback: FAIL"
  exit 1
}
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] views_readback_[pid]]
file mkdir $work

# Latest arrival at a port over both edges from a clocked start, in ps, or empty without a path
proc latest_arrival {port args} {
  set latest ""
  foreach edge {max_rise max_fall} {
    foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $edge {*}$args] {
      if {[get_property $path_end startpoint_clock] in {{} NULL}} continue
      set arrival [get_property [lindex [get_property $path_end points] end] arrival]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  return $latest
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

if {[catch {

  # LIBRARIES
  # The kit's libraries come first, so that the session works in ps.
  set libraries $::env(PLATFORM_DIR)/lib/NLDM
  suppress_msg 1212 1111
  foreach vt $::env(LIBRARY_VT) {
    read_liberty $libraries/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  }
  read_liberty $libraries/fakeram7_256x32.lib
  read_liberty $views/brc_band_slow.lib
  read_liberty $views/brc_top_slow.lib

  # PARTITION WITHOUT REFERENCE PINS
  # The partition's model is written again from its netlist, SPEF and SDC, once with the port delays'
  # reference pins and once without, and as flow/views.tcl writes it: no driving cells and scan_en
  # free. write_timing_model must run before any timing in the session. Written just after a timing
  # report, the clock-to-output arcs came out 14.5 ps longer on out_data[0] of release 1.0. The
  # session keeps each model it writes as a library, so the files are not read again.
  set constraints [read_text $views/brc_band_func.sdc]
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  set variants [list with $constraints]
  if {![regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints]} {
    fail "no reference pin in brc_band_func.sdc"
  }
  lappend variants without $constraints
  foreach {variant text} $variants {
    read_verilog $views/brc_band.v
    link_design brc_band
    read_spef $views/brc_band_slow.spef
    write_text $work/brc_band_$variant.sdc $text
    read_sdc $work/brc_band_$variant.sdc
    unset_case_analysis [get_ports scan_en]
    set_load 0 [all_inputs -no_clocks]
    write_timing_model -library_name brc_band_$variant -cell_name brc_band_$variant $work/brc_band_$variant.lib
  }

  # MODEL ARCS
  # Each model is placed alone in a wrapper and timed from its clk pin. The table's load is the net's
  # total, so the port load leaves out the model pin's own capacitance.
  set arcs [list brc_top_slow/brc_top sum_data "brc_top_slow.lib" \
              brc_band_slow/brc_band out_data "brc_band_slow.lib" \
              brc_band_with/brc_band_with out_data "rewritten with reference pins" \
              brc_band_without/brc_band_without out_data "rewritten without reference pins"]
  set names {}
  set ports {}
  set instances {}
  set index 0
  foreach {cell bus label} $arcs {
    set width [llength [get_lib_pins -quiet $cell/$bus\[*\]]]
    if {$width == 0} { fail "$cell has no $bus bus" }
    lappend names ${bus}_$index
    lappend ports "output \[[expr {max($width, 1) - 1}]:0\] ${bus}_$index;"
    lappend instances "[file tail $cell] model_$index (.clk(clk), .$bus\(${bus}_$index));"
    incr index
  }
  write_text $work/models.v "module views_models (clk, [join $names {, }]);\n  input clk;\n  [join $ports "\n  "]\n\
    [join $instances "\n  "]\nendmodule\n"
  read_verilog $work/models.v
  link_design views_models
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set model {}
  set index 0
  foreach {cell bus label} $arcs {
    set pin [get_lib_pins -quiet $cell/$bus\[0\]]
    if {$pin ne ""} {
      set_load [expr {5.76 - [get_property $pin capacitance]}] [get_ports ${bus}_$index\[0\]]
      dict set model $label [latest_arrival ${bus}_$index\[0\] -unconstrained]
    }
    if {![dict exists $model $label] || [dict get $model $label] eq ""} {
      fail "no clk to $bus\[0\] arc in $label"
      dict set model $label ""
    }
    incr index
  }

  # TOP READ-BACK
  proc read_top {sdc} {
    global views
    read_verilog $views/brc_top.v
    link_design brc_top
    foreach copy {u_band0 u_band1 u_band2 u_band3} {
      set cell [get_cells -quiet $copy]
      if {$cell eq "" || [get_full_name [get_lib_cells -of_objects $cell]] ne "brc_band_slow/brc_band"} {
        fail "$copy is not linked to brc_band_slow.lib"
      }
    }
    read_spef $views/brc_top_slow.spef
    read_sdc $sdc
  }

  foreach mode {func shift} {
    read_top $views/brc_top_$mode.sdc
    foreach {check kind} {max setup min hold} {
      set ends [find_timing_paths -path_delay $check -sort_by_slack]
      if {![llength $ends]} {
        fail "no $kind path in the $mode mode"
        continue
      }
      figure "Worst $kind slack, $mode, SS (ps)" [format %+.1f [get_property [lindex $ends 0] slack]]
    }
  }

  # DERATE ON SUM_DATA[0]
  # The model counts from clk without the driving cell that the SDC gives the port, so the path is
  # timed in a session of its own without it.
  set text [read_text $views/brc_top_func.sdc]
  if {![regsub -all -line {^set_driving_cell .*\[get_ports \{clk\}\]$} $text {} text]} {
    fail "no driving cell on clk in brc_top_func.sdc"
  }
  write_text $work/brc_top_func.sdc $text
  read_top $work/brc_top_func.sdc
  set arc [dict get $model brc_top_slow.lib]
  set pin [get_lib_pins -quiet {brc_top_slow/brc_top/sum_data[0]}]
  if {$pin ne ""} {
    set_load [expr {5.76 - [get_property $pin capacitance]}] [get_ports {sum_data[0]}]
  }
  set path [latest_arrival {sum_data[0]}]
  if {$path eq ""} { fail "no path to sum_data\[0\]" }
  figure "sum_data\[0\], brc_top_slow.lib arc into 5.76 fF (ps)" [ps $arc]
  figure "sum_data\[0\], read-back path with derate into 5.76 fF (ps)" [ps $path]
  if {$arc ne "" && $path ne ""} {
    figure "sum_data\[0\], path over arc" [format %.3f [expr {$path / $arc}]]
  }
  foreach label {brc_band_slow.lib "rewritten with reference pins" "rewritten without reference pins"} {
    figure "out_data\[0\], $label, arc into 5.76 fF (ps)" [ps [dict get $model $label]]
  }

} message]} {
  fail $message
}

file delete -force $work
puts "views_readback: $views, $failures failures"
puts "views_readback: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]

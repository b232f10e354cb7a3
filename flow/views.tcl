# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set ::env(CORNERS) $::env(CORNER)
source flow/platform.tcl
read_db $::env(INPUT)
set directory [file dirname $::env(INPUT)]
read_spef $directory/final_$::env(CORNER).spef

# The views are written without the clock's driving cell, which write_timing_model would count into
# every arc, and with the scan enable free, so that the top sees the scan ports' arcs.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# PORT LIMITS
# The slow session, which comes last, gives every corner's view the ramp that the SDC's driver and
# load make at each spine-side input pin at SS, and the SDC's load at each output, as limits. The
# top's repair and sign-off then keep to the ramps and loads that the partition was timed with. The
# band inputs on the north edge get none: the south row's M7 wires give a slower ramp, which the
# port budget allows for in the driver's delay.
if {$::env(CORNER) eq "slow"} {
  set block [ord::get_db_block]
  set top_edge [[$block getDieArea] yMax]
  set limits {}
  foreach port [all_inputs -no_clocks] {
    if {[[[$block findBTerm [get_name $port]] getBBox] yMax] == $top_edge} continue
    dict set limits [get_name $port] [format "max_transition : %.1f;" [get_property $port slew_max]]
  }
  foreach port [all_outputs] {
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    dict set limits [get_name $port] [format "max_capacitance : %.1f;" $load]
  }
}

# The model would add the SDC's wire beyond each input pin to the pin's capacitance. A load changed
# after timing is timed only once the parasitics are read again.
set_load 0 [all_inputs -no_clocks]
read_spef $directory/final_$::env(CORNER).spef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUTPUT_DIR)/$::env(DESIGN)_$::env(CORNER).lib
report_clock_latency -digits 1

# LIMITS INTO EVERY VIEW, AND THE LAYOUT VIEW
if {$::env(CORNER) eq "slow"} {
  foreach corner {fast typical slow} {
    set file $::env(OUTPUT_DIR)/$::env(DESIGN)_$corner.lib
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set handle [open $file w]
    set added 0
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^\s*max_(transition|capacitance) :} $line]} continue
      puts $handle $line
      if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && [dict exists $limits $name]} {
        puts $handle "$indent  [dict get $limits $name]"
        incr added
      }
    }
    close $handle
    if {$added != [dict size $limits]} {
      error "views: port limits written on $added of [dict size $limits] pins of $file"
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN).lef
}

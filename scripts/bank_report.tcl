source flow/platform.tcl
source flow/clock_pins.tcl
set corner $::env(CORNERS)
foreach variable {INPUT SPEF POWER} {
  if {![file readable $::env($variable)]} {
    puts "bank_report: $::env($variable) is missing"
    exit 1
  }
}
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
set block [ord::get_db_block]

# INSTANCE POWER
# Sign-off's power per instance at the workload, in W
set power {}
set handle [open $::env(POWER)]
gets $handle header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  puts "bank_report: $::env(POWER) has no instance and total_w columns"
  exit 1
}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $handle

# CLOCK ARRIVAL
set mean [mean_clock_arrival clk]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort $banks]
if {![llength $banks]} {
  puts "bank_report: no bank in $::env(INPUT)"
  exit 1
}
puts [format "bank_report: corner %s, registers' mean clock arrival %.1f ps" $corner $mean]
foreach bank $banks {
  set name [string map {"\\" ""} $bank]
  set clock_pin [sta::find_pin "$bank/clk"]
  set gate ""
  foreach driver [[[[$block findInst $bank] findITerm clk] getNet] getITerms] {
    if {[$driver isOutputSignal]} { set buffer [$driver getInst] }
  }
  foreach driver [[[$buffer findITerm A] getNet] getITerms] {
    if {[$driver isOutputSignal]} { set gate [[$driver getInst] getName] }
  }
  set latency [pin_latency "$bank/clk" $corner]
  puts [format "bank_report: %s clock pin %.1f ps (%+.1f ps against the mean) through %s and %s, slew %.1f ps" \
    $name $latency [expr {$latency - $mean}] [string map {"\\" ""} $gate] [$buffer getName] \
    [get_property [get_pins "$bank/clk"] slew_max]]
}

# BANK PINS
# Worst slack into the bank's inputs and from its read data, and the hold buffers ahead of its inputs
foreach bank $banks {
  set name [string map {"\\" ""} $bank]
  set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins "$bank/clk"]]
  set outputs [get_pins -of_objects [get_cells $bank] -filter "direction == output"]
  foreach {label pins kind} [list inputs $inputs max inputs $inputs min "read data" $outputs max] {
    set ends [expr {$label eq "read data" ? [find_timing_paths -from $pins -path_delay $kind] \
                                          : [find_timing_paths -to $pins -path_delay $kind]}]
    if {![llength $ends]} {
      puts "bank_report: no $kind path through the $label of $name"
      exit 1
    }
    set end [lindex $ends 0]
    puts [format "bank_report: %s %s, worst %s slack %.1f ps, at %s" $name $label \
      [expr {$kind eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }

  # Buffers that hold repair named hold*, walking back from each input through buffers
  set found {}
  foreach pin $inputs {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      if {[string match hold* [$driver getName]]} { dict set found [$driver getName] 1 }
      set net [[$driver findITerm A] getNet]
    }
  }
  set total 0.0
  set missing 0
  foreach inst [dict keys $found] {
    if {[dict exists $power $inst]} { set total [expr {$total + [dict get $power $inst]}] } else { incr missing }
  }
  if {$missing} {
    puts "bank_report: $missing hold buffers of $name have no power figure"
    exit 1
  }
  puts [format "bank_report: %s inputs behind %d hold buffers, %.3f mW at the workload" $name [dict size $found] \
    [expr {$total * 1e3}]]
  set bank_power [dict get $power $name]
  puts [format "bank_report: %s instance power %.3f mW at the workload" $name [expr {$bank_power * 1e3}]]
}

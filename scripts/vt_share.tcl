# Usage: tclsh scripts/vt_share.tcl NETLIST.v LIMIT, or in openroad with VT_INPUT (.v or .odb) and SLVT_SHARE_MAX set.
if {[info exists ::argv] && [llength $::argv] == 2} {
  lassign $::argv input limit
} else {
  set input $::env(VT_INPUT)
  set limit $::env(SLVT_SHARE_MAX)
}

# COUNT BY FLAVOUR
# Tap cells count as cells of their flavour in a database; a netlist that OpenROAD writes holds none.
# Macros and hardened partitions count not at all.
set counts [dict create L 0 R 0 SL 0]
if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
  }
} else {
  set handle [open $input]
  while {[gets $handle line] >= 0} {
    # Yosys ends an instance's first line at the parenthesis, OpenROAD's write_verilog puts the
    # first pin there too.
    if {[regexp {^\s*\w+_ASAP7_75t_(SL|L|R)\s+\S+\s*\(} $line -> flavour]} { dict incr counts $flavour }
  }
  close $handle
}

# VERDICT
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "vt_share: FAIL, no ASAP7 cells found in $input"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "vt_share: %s cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $input $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"

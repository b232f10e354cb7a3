# Writes a copy of a placed database with one scan fault, as a bad input for scripts/scan_shift.py:
# BREAK=swap swaps the SI nets of two flops, cut leaves one SI open, and gate leaves the SE pin of
# one clock gate open, which only the simulation shows.
read_db $::env(INPUT)
set block [ord::get_db_block]
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend flops $inst }
  if {[string match ICG* $master]} { lappend gates $inst }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set first [[lindex $flops 100] findITerm SI]
set second [[lindex $flops 4000] findITerm SI]

switch $::env(BREAK) {
  swap {
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
  }
  cut {
    $first disconnect
    puts "left SI of [[$first getInst] getName] open"
  }
  gate {
    set gate [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] 0]
    [$gate findITerm SE] disconnect
    puts "left SE of [$gate getName] open"
  }
}
write_db $::env(OUTPUT)

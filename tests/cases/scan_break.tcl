# Writes a copy of a placed database with one scan fault, as a bad input for scripts/scan_shift.py:
# BREAK=swap swaps the SI nets of two flops, cut leaves one SI open, and gate leaves the SE pin of
# one clock gate open, which only the simulation shows. That gate is the first by name that clocks
# a scan flop: a bank's gate clocks only its macro, so opening it breaks no chain.
read_db $::env(INPUT)
set block [ord::get_db_block]
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend flops $inst }
  if {[string match ICG* $master]} { lappend gates $inst }
}
# Whether a gate's output reaches a scan flop's clock, through buffers and inverters
proc clocks_scan_flop {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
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
    set gate ""
    foreach candidate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
      if {[clocks_scan_flop $candidate]} {
        set gate $candidate
        break
      }
    }
    if {$gate eq ""} { error "no clock gate clocks a scan flop" }
    [$gate findITerm SE] disconnect
    puts "left SE of [$gate getName] open"
  }
}
write_db $::env(OUTPUT)

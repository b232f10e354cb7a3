# Writes a copy of a placed partition with its first bank turned back to R0, its pins then facing
# the west edge, as a bad input for scripts/check_floorplan.tcl.
read_db $::env(INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}
write_db $::env(OUTPUT)

# PIN ROWS
# Places pins in the given order along one die edge, each on the nearest track of its layer, starting at
# 'start' (um along the edge) and stepping by 'pitch' (negative runs west or south).
proc place_pin_row {names layer edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {north south}}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $units}]
  set depth 0.24
  set position [expr {$start * $units}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / double($step)) * $step}]
    set along [expr {double($track) / $units}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($units)}]]; set size [list $width $depth] }
      south { set location [list $along 0]; set size [list $width $depth] }
      east  { set location [list [expr {[$die xMax] / double($units)}] $along]; set size [list $depth $width] }
      west  { set location [list 0 $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch * $units}]
  }
}

# Port names of a design, bit by bit, in the order of their bus index from the highest.
proc ports_matching {patterns {direction any}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$direction ne "any" && [$bterm getIoType] ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return [lsort -command compare_bits $found]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  if {$index_a eq "" || $index_b eq ""} { return 0 }
  return [expr {$index_b - $index_a}]
}

source flow/platform.tcl
source flow/pins.tcl

read_verilog $::env(INPUT)
link_design $::env(DESIGN)
apply_dont_use
source flow/scan_swap.tcl

# OUTLINE
# The die is the outline fixed at freeze. Its height holds the bank stack, and its width puts the die
# edge half an M5 pitch off the track grid, so that the north pins stay on track in the mirrored
# copies.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set bank_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $units}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $units}]

set margin $::env(BAND_MARGIN)
# The pitch between banks is a multiple of 2.16 um, like their origins, so that the upper bank's pins
# also sit on M4 tracks.
set bank_gap [expr {ceil(($bank_height + 1.08) / 2.16) * 2.16 - $bank_height}]
lassign $::env(BAND_DIE) die_width die_height
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "outline: die %.3f x %.3f um, cells %.1f um2, banks %.1f um2, utilization %.3f" \
  $die_width $die_height $cell_area $bank_area [expr {($cell_area + $bank_area) / $core_area}]]
if {[llength $banks] * $bank_height + $bank_gap + 2 * $margin > $die_height} {
  error "the bank stack does not fit the outline"
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANKS
# Stacked on the west edge and mirrored, so that their M4 pins face the logic. Their origins sit on
# a multiple of 2.16 um, which puts the pins on M4 tracks and the edges on rows.
set stack_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $bank_gap}]
set y [expr {floor(($die_height - $stack_height) / 2.0 / 2.16) * 2.16}]
foreach bank $banks {
  $bank setOrient MY
  $bank setLocation 0 [expr {round($y * $units)}]
  $bank setPlacementStatus FIRM
  set y [expr {$y + $bank_height + $bank_gap}]
}

# Rows stop a halo short of the banks, and the placer keeps the same halo free.
set halo $::env(BANK_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach bank $banks {
  set box [$bank getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] \
    [expr {[$box xMax] + round($halo * $units)}] [$box yMax]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# NORTH PINS
# Band samples enter over the logic next to the banks, where the input register is.
set north [concat [ports_matching {in_i*}] [ports_matching {in_q*}] [ports_matching {in_valid}]]
set logic_west [expr {$bank_width + $halo}]
set north_centre [expr {($logic_west + $die_width) / 2.0}]
set pitch $::env(PIN_PITCH)
place_pin_row $north M5 north [expr {$north_centre - [llength $north] * $pitch / 2.0}] $pitch

# SPINE-FACING PINS
# The output word and the clock are centred at mid-height, inputs from the spine lie above them and
# the other outputs below, each group in bus order.
set middle [concat [ports_matching {out_data*}] [ports_matching {clk}] [ports_matching {out_valid}]]
set above [ports_matching {*} INPUT]
set below [ports_matching {*} OUTPUT]
foreach name [concat $north $middle] {
  set above [lsearch -all -inline -not -exact $above $name]
  set below [lsearch -all -inline -not -exact $below $name]
}
set middle_top [expr {$die_height / 2.0 + ([llength $middle] - 1) * $pitch / 2.0}]
place_pin_row $middle M4 east $middle_top -$pitch
place_pin_row [lreverse $above] M4 east [expr {$middle_top + 2 * $pitch}] $pitch
place_pin_row $below M4 east [expr {$middle_top - [llength $middle] * $pitch - 2 * $pitch}] -$pitch

puts "pins: [llength $north] north, [llength $above] above, [llength $middle] middle, [llength $below] below"
write_db $::env(OUTPUT)

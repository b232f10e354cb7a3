source flow/platform.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 STRAP PLACE
# The chip keeps every third M7 track. pdngen centres straps on the 64 nm layer pitch, which lies 16 nm
# off the tracks, so a one-track strap fits only 112 nm past a kept track. VDD and VSS therefore take
# neighbouring gaps, and the pair repeats every 30 tracks.
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set core [$block getCoreArea]
set gap [expr {3 * $step}]
set first [expr {$origin + 112 - [$m7 getWidth] / 2}]
set first [expr {$first + int(ceil(double([$core xMin] - $first) / $gap)) * $gap}]
set m7_offset [expr {($first - [$core xMin]) / double($units)}]
set m7_spacing [expr {($gap - [$m7 getWidth]) / double($units)}]
set m7_pitch [expr {10 * $gap / double($units)}]

# CORE GRID
# The spine and the channels have their own followpins and M5 straps, since M6 runs parallel to the
# followpins. M6 straps cross the whole block and join the partitions' M5 pins to the spine's M5,
# and the M7 straps above them carry the block's supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants V6 cuts further apart than pdngen's default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells brc_band -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)

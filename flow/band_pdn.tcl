source flow/platform.tcl
read_db $::env(INPUT)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M5 straps run across the banks too, and they are the partition's supply pins. Where the bank
# stack fills the core's height, the straps over the banks reach no followpin, and check_power_grid
# finds them apart from the rest, so an M4 and M5 ring in the margin joins all straps.
define_pdn_grid -name core -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# BANK GRID
# The banks' supply pins are M4 stripes, joined to the straps above them.
define_pdn_grid -name banks -macro -cells fakeram7_256x32 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)

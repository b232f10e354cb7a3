source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/constraints.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level, so each load gets its own first.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitching removes the RTL's tie cells on the scan outputs. The resizer keeps stale drivers after that
# in the same session, so repair starts from this checkpoint in a new one.
source flow/scan_stitch.tcl
write_db $::env(OUTPUT)

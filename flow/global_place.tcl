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
# The timing-driven iterations weight the nets from a trial repair that is not kept. Kept, it left
# 3,213 buffers in the partition with its full adders on FAx1 (1,126 before), 494 of them between
# two adders, and the partition's buffers then took 1.7 mW more at the workload. Placement repairs
# the paths that need it.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitching removes the RTL's tie cells on the scan outputs. The resizer keeps stale drivers after that
# in the same session, so repair starts from this checkpoint in a new one.
source flow/scan_stitch.tcl
write_db $::env(OUTPUT)

source flow/platform.tcl
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/constraints.tcl

# The netlist and the estimated parasitics come from one session, so their net names agree.
write_verilog $::env(OUTPUT_DIR)/$::env(DESIGN).v
estimate_parasitics -placement -spef_file $::env(OUTPUT_DIR)/$::env(DESIGN).spef

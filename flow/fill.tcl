source flow/platform.tcl
read_db $::env(INPUT)

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
write_db $::env(OUTPUT)

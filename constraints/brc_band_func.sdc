# CLOCK
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held low in functional mode so that scan-in paths are not timed at speed.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank model has only a typical view, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT ELECTRICALS
# Timing views are written without the driving cell, which would otherwise be counted into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North pins: 400 ps outside the block and up to 150 ps across the north row.
set north [get_ports {in_i[*] in_q[*] in_valid}]
set_input_delay {*}$outside -max 550 $north
set_input_delay {*}$outside -min 0 $north

# Spine side: the top keeps 639.9 ps of each crossing and the partition 222 ps, less uncertainty.
set spine_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $north $port] < 0} { lappend spine_inputs $port }
}
set_input_delay {*}$outside -max 639.9 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 639.9 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

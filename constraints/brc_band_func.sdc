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
# Every input is driven like a BUFx4 with the top's wire beyond the pin, the load that the port
# budget document gives. On the spine side the top keeps the ramp at each pin within what this gives
# at SS. Hold sees the driver alone. Timing views leave out the clock's driving cell, which
# write_timing_model would count into every arc, and keep the data inputs' for setup only.
set north [get_ports {in_i[*] in_q[*] in_valid}]
set spine_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $north $port] < 0} { lappend spine_inputs $port }
}
if {[info exists ::abstract_view]} {
  set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load -max 10 $spine_inputs
# The south row's band wires cross the north row on M7 (25 fF). Their resistance slows the ramp at
# the far end beyond what this load gives, and the driver's delay into it covers that.
set_load -max 25 $north
set_load 5 [get_ports {out_data[*] out_valid tone_*}]
set_load 20 [get_ports {scan_out[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North pins: 400 ps outside the block and up to 150 ps across the north row.
set_input_delay {*}$outside -max 550 $north
set_input_delay {*}$outside -min 0 $north

# Spine side: the top keeps 639.9 ps of each crossing and the partition 222 ps, less uncertainty.
set_input_delay {*}$outside -max 639.9 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 639.9 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

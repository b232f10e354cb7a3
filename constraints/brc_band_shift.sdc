# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank model has only a typical view, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT ELECTRICALS
# Drivers and loads as in the functional mode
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
set_load -max 25 $north
set_load 5 [get_ports {out_data[*] out_valid tone_*}]
set_load 20 [get_ports {scan_out[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# CLOCK
# The divider's clock gate is open in shift, so every register shifts on clk and no AXI clock is defined.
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

# PORT ELECTRICALS
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set synchronous {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "rst_n"} { lappend synchronous $port }
}
set_input_delay {*}$outside -max 4000 $synchronous
set_input_delay {*}$outside -min 0 $synchronous
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# MAIN RESET PIN
# The pin may change at any time and is read only by the first of three synchronizer flops without
# an asynchronous clear.
set_input_delay {*}$outside 0 [get_ports rst_n]
# A change at the pin must reach the first flop within one functional clk period, as in the
# functional mode.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
# The first flop may take a change one edge early, which only moves the reset by one cycle, so the
# path has no hold relation.
set_false_path -hold -from [get_ports rst_n]

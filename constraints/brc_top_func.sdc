# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
# The AXI clock is every other clk pulse, passed by the divider's clock gate.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_spine/u_clock_div/u_gate/u_icg/GCLK]
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# Scan enable is held low in functional mode so that scan-in paths are not timed at speed.
set_case_analysis 0 [get_ports scan_en]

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
set outside_axi [at_mean_arrival axi_clk]

# Band inputs
set band_inputs [get_ports {band*}]
set_input_delay {*}$outside -max 400 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

# Summed output
set_output_delay {*}$outside -max 355 [get_ports {sum_*}]
set_output_delay {*}$outside -min 0 [get_ports {sum_*}]

# AXI4-Lite, against the mean arrival of axi_clk at the AXI registers
# The AXI reset pin is among them, since the slave's ready and response flops sample it directly.
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$outside_axi -max 890 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 890 [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$outside_axi -min 0 [get_ports {s_axi_*} -filter "direction == output"]

# Divider phase and scan
set_input_delay {*}$outside -max 400 [get_ports {axi_phase scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {axi_phase scan_en scan_in[*]}]
set_output_delay {*}$outside -max 356 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# MAIN RESET PIN
# The pin may change at any time, and it is read only by the first of three synchronizer flops on
# clk, which have no asynchronous clear. Both edges of the reset are therefore taken synchronously,
# and the timing below covers the pin's path to that first flop.
set_input_delay {*}$outside 0 [get_ports rst_n]
# A change at the pin must reach the first flop within one clk period, so the path keeps that bound
# in place of a setup check against an edge that the reset has no relation to.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
# The first flop may take a change one edge early, which only moves the reset by one cycle, so the
# path has no hold relation.
set_false_path -hold -from [get_ports rst_n]

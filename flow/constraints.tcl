# FLOW CONSTRAINTS
# The flow reads the functional SDC with the scan enable left free, so that scan shift paths get the
# same repair as functional ones. The enable itself is timed at the shift period at sign-off, so its
# own paths are kept out of setup repair here.
read_sdc constraints/$::env(DESIGN)_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# In shift the AXI inputs count from the clk registers' mean, which the AXI registers need not
# match, so the top's hold repair also sees them against that mean. Top run 13 missed hold in
# shift at the fast corner by 5.8 ps on s_axi_wdata without it.
if {$::env(DESIGN) eq "brc_top"} {
  set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs
}

set level [expr {$::env(DESIGN) eq "brc_band" ? "BAND" : "TOP"}]
set_routing_layers -signal $::env(SIGNAL_LAYERS_$level) -clock $::env(CLOCK_LAYERS_$level)

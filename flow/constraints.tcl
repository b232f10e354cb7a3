# FLOW CONSTRAINTS
# The flow reads the functional SDC with the scan enable left free, so that scan shift paths get the
# same repair as functional ones. The enable itself is timed at the shift period at sign-off, so its
# own paths are kept out of setup repair here.
read_sdc constraints/$::env(DESIGN)_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set level [expr {$::env(DESIGN) eq "brc_band" ? "BAND" : "TOP"}]
set_routing_layers -signal $::env(SIGNAL_LAYERS_$level) -clock $::env(CLOCK_LAYERS_$level)

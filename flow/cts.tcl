source flow/platform.tcl
read_db $::env(INPUT)
apply_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/reports.tcl
source flow/clock_pins.tcl
set design $::env(DESIGN)
set block [ord::get_db_block]

source flow/constraints.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5 (19 ohm/um on M5),
# so the builder sizes it from M5's figures.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which it balances only coarsely against the
# registers. Their clock pins come off the clock net here and go back onto the register tree below.
set macro_clocks [detach_macro_clocks $block]

# CLOCK GATES
# The divider's gate is left where it is: its input is re-tapped after the tree (retap_gate).
if {$design eq "brc_top"} {
  place_clock_gates $block {*u_clock_div*} 16
  detailed_placement
}

# CLOCK TREE
set level [expr {$design eq "brc_band" ? "BAND" : "TOP"}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none \
  {*}$::env(CTS_OPTIONS_$level)
set_propagated_clock [all_clocks]

# TIMING AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again, and once more after the macros join the tree.
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK NETS
# The builder clusters a gated branch's few registers onto one leaf however far apart they lie. In
# partition run 13 a leaf of the correlator's gated clock spanned 87 x 66 um and gave 60.1 ps of
# slew at TT against 60. Such nets are split in two, or relayed where the loads sit far from their
# buffer.
split_long_clock_nets $block $::env(CLOCK_NET_SPAN) [lindex $::env(CTS_BUFFERS) 1]
estimate_parasitics -placement

if {$design eq "brc_top"} {
  # The free leaves are balanced, then the divider's gate moves against the clk registers' new
  # mean, then the partitions against it. Each step reads the tree as the one before left it.
  set clock_root [[$block findBTerm clk] getNet]
  balance_free_leaves $block $clock_root clk slow $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_BALANCE_TOLERANCE)
  estimate_parasitics -placement
  # The same below the divider's gate: the AXI slave's registers hang on axi_clk's ungated tree,
  # the register file's behind lane gates, and top run 30 clocked the first 91.5 ps before the
  # mean of axi_clk's registers at SS, against a port skew limit of 88.9 ps.
  set divider_root [[sta::sta_to_db_pin [get_pins u_spine/u_clock_div/u_gate/u_icg/GCLK]] getNet]
  balance_free_leaves $block $divider_root axi_clk slow $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_BALANCE_TOLERANCE)
  estimate_parasitics -placement
  retap_gate $block $clock_root u_spine/u_clock_div/u_gate/u_icg/CLK clk axi_clk slow \
    $::env(CLOCK_BALANCE_TOLERANCE)
  estimate_parasitics -placement
  attach_partition_clocks $block $macro_clocks slow $::env(BAND_VIEWS)/brc_band_slow.lib \
    $::env(PARTITION_CLOCK_BUFFER) $::env(PARTITION_CLOCK_BUFFER_DELAY)
} else {
  attach_macro_clocks $block $macro_clocks
}
source flow/constraints.tcl
estimate_parasitics -placement
report_stage cts_tree
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
# Setup first, then hold at both corners. The margins cover the difference between placement
# parasitics and extraction, and the few picoseconds that flat timing loses inside the partition.
if {$design eq "brc_top"} {
  source flow/partition_share.tcl
  bound_partition_inputs $::env(PARTITION_INPUT_SHARE)
  bound_band_input_setup $::env(BAND_VIEWS) $::env(BAND_INPUT_SHARE)
  bound_band_input_hold $::env(BAND_VIEWS)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1
if {$design eq "brc_top"} {
  foreach corner [sta::scenes] {
    report_partition_clocks $block $macro_clocks $corner $::env(BAND_VIEWS)/brc_band_$corner.lib
  }
}
write_db $::env(OUTPUT)

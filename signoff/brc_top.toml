include = "signoff/brc_top.limits.toml"
design = "designs/brc_top.json"

# Build folders of both levels; an ECO's result is judged with -D layout=build/brc_top/eco.
[vars]
band = "build/brc_band"
build = "build/brc_top"
layout = "build/brc_top"

[files]
synth = "$build/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/brc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "brc_band"
lef = "$band/brc_band.lef"
gds = "$band/final.gds"
lib = { slow = "$band/brc_band_slow.lib", typical = "$band/brc_band_typical.lib", fast = "$band/brc_band_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement; each partition's even scan inputs take the top's scan_in in the synthesized netlist and a lockup latch after stitching, and the partition reads them only in shift, so both are held at 0 in the functional comparison"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["u_band*_scan_lockup_*"]
reason = "each top chain passes from the spine's clock tree into a partition's through a lockup latch, which holds the bit for half a period"

# POWER
[power]
workload = "case=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores the byte offset in address bits 1:0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the main reset pin is asynchronous and enters only its three-flop synchronizer; the AXI reset pin is timed against axi_clk like the other AXI inputs, since the slave's ready and response flops sample it directly"

# PIN ORDERS
# The committed tables equal the ones that make views writes from the final top.
[[rebuilt]]
committed = "doc/pin_orders.rst"
built = "build/views/pin_orders.rst"

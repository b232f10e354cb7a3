include = "signoff/brc_band.limits.toml"
design = "designs/brc_band.json"

# Build folders; an ECO's result is judged with -D layout=build/brc_band/eco.
[vars]
build = "build/brc_band"
layout = "build/brc_band"

[files]
synth = "$build/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/brc_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_band_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# PORT BUDGETS, FUNCTIONAL MODE
# The partition's budgets, from the port budget document; every port counts from the partition's own
# mean register clock arrival.
[[timing.port]]
name = ["in_i*", "in_q*", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.550]            # 400 ps outside the block and 150 ps across the north row

[[timing.port]]
name = ["rst_n", "band_id*", "blk_sync", "cfg_*", "phase_corr*", "phase_load", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6399]           # the top's share of a spine crossing

[[timing.port]]
name = ["out_data*", "out_valid", "tone_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6399]          # the top's share of a spine crossing

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# PORT ELECTRICALS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# POWER
# The activity of the testbench's sustained workload, at the first partition.
[power]
workload = "case=workload"

# BAND BENCH
# The partition alone, driven as the spine drives it, for its tone transfers and reset behaviour.
[[extra_bench]]
top = "brc_band_tb"
files = ["tb/brc_band_tb.sv"]
plusargs = ["+band_id=0 +seed=1", "+band_id=3 +seed=2"]

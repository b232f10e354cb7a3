kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 of the spine

[timing]
max_delay_ns = 0.8889              # asynchronous reset inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778                 # 562.5 MHz, divided from clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["band*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["sum_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]            # against axi_clk
output_ns = [0.0, 0.890]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

# PORTS, SCAN SHIFT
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

# SUPPLIES AND LAYERS
[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# THROUGHPUT AND LOOP
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 560

[[goal]]
figure = "bench_updates_per_block"
min = 1.0
max = 1.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 61771.0                      # 255.672 x 241.602 um, fixed at RTL freeze

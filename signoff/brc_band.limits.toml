kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000

[timing]
max_delay_ns = 0.8889

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# SUPPLIES AND LAYERS
[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 3.0     # every bank taken as active

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 13220.0                      # 114.936 x 115.020 um, fixed at RTL freeze from 54% utilization

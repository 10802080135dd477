kind = "block"
kit = "asap7"

# 16 lanes at about 28,000 cells; ceiling twice the estimate
cells = 56000

# 3% per rail shared between levels: 1% inside the tile
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power is judged on the testbench's sustained workload run, over the whole run
[power]
workload = "test=workload"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline of release 4.0: 1.5:1 at 56% of release 3.0's frozen synthesized area (4,259.2 um2 with flops
# as scan flops) and a margin of four rows, about 109.7 x 72.8 um; release 2.0's outline was 8,467.2 um2
[[goal]]
figure = "die_area_um2"
max = 8000

# power budget of release 3.0 at 1.0 GHz, TT, on the workload run: at most 90% of release 2.0's 8.06 mW
[[goal]]
figure = "power_mw"
max = 7.25

kind = "block"
kit = "asap7"

# top's own cells, about 12,000; ceiling twice the estimate
cells = 24000

# 3% per rail shared between levels: 2% at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power is judged on the testbench's sustained workload run, over the whole run;
# each SRAM's 3 mW at 1.0 GHz, scaled to the fast grade's clock
[power]
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 3.6

# core clock of the fast grade: 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# register clock, asynchronous to clk, as in the 1.0 GHz grade
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# sample stream and markers: the front end abuts, the same budget as at 1.0 GHz
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mrk_*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# result: demodulator control sits across the die, the same wire as at 1.0 GHz
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# search throughput at 16 lanes: 4,096 operand cycles plus 64 for close-out, feed and result latency
[[goal]]
figure = "bench_search_cycles"
max = 4160

# outline of release 4.0: two rows of four tiles of the release 4.0 outline, with the spine, channels and
# margins of release 2.0 at most (about 484.7 x 193.6 um); release 2.0's top was 98,510 um2
[[goal]]
figure = "die_area_um2"
max = 94000

# power budget of release 3.0 at 1.2 GHz, TT, on the workload run: at most 92% of release 2.0's 101.81 mW
# (the tiles at 90% of theirs, the SRAMs' share unchanged)
[[goal]]
figure = "power_mw"
max = 93.6

include = ["signoff/pts_top.limits.toml", "signoff/pts_top_bumps.toml"]
design = "designs/pts_top_eco.json"

[files]
synth = "build/eco/synth/pts_top.v"
def = "build/pts_top/results/asap7/pts_top/release_2_1/6_final.def"
gds = "build/pts_top/results/asap7/pts_top/release_2_1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pts_top.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/pts_top.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = "1000" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pts_tile"
lef = "build/views/pts_tile.lef"
gds = "build/pts_tile/results/asap7/pts_tile/base/6_final.gds"
lib = { slow = "build/views/pts_tile_slow.lib", fast = "build/views/pts_tile_fast.lib", typical = "build/views/pts_tile_typical.lib" }
report = "build/signoff/pts_tile/report.json"

# release 2.1 is a metal-only change of release 2.0's final top: every cell stays as it is, and only
# wiring and vias from M1 to M4 change (the ECO's map, flow/pts_top/eco_release_2_1.tcl)
[frozen]
start = "build/pts_top/results/asap7/pts_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.1 reaches silicon whose base layers are made: spares are rewired on M1 to M4 and V1 to V3 only"

# frozen figures, from the map: no cell added, removed, moved or resized; 24 nets that the change
# touches and the 19 tie nets that it removes, with 5 nets more that the router may move to make way
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow; the top's chains then end on tile 0's scan inputs, which the tile reads only in shift"

# clock and reset pins, and the test pins in func, are driven as every other port
[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan chains: the tester's 40% of the period each way, in func as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shift: the tester drives and samples every pin at 40% of the 100 MHz period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the register port's request during rst_n, a write cut by rst_cfg_n, and each reset in every clk cycle of a
# transfer with the clk_cfg phase moved, which the testbench leaves open, and two cases of the extra model-written set: single carry terms of the tile adder trees, and turning spans
# that set the high bits of the Q part at the long lags of the form 4n + 2
[[extra_bench]]
top = "pts_extra_tb"
files = ["build/eco/src/tests/extra/pts_extra_tb.sv"]
plusargs = ["+test=pending_request", "+test=cancelled_write", "+test=cfg_reset_phase", "+test=tree_carry", "+test=turning_spans", "+test=negative_saturation"]

# only CONFIG[3:0] is writable, so the register port holds no other write-data bit
[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "only CONFIG[3:0] is writable; the register port holds and passes on cfg_wdata[3:0] alone"

# synthesis folds the test_mode mux and the reset register's inverter into one OA222 whose reset-pin
# term test_mode = 0 masks, so the register follows the synchronizer alone; constant propagation
# keeps the pin in its fan-in
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n"]
to = ["u_reset.core_reset", "u_reset.reset_config"]
modes = ["func"]
reason = "test_mode bypass of each reset synchronizer, masked by test_mode = 0 inside one OA222 of the reset register's input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift test_mode takes each reset pin past its synchronizer to the reset register; the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
gated_by = ["u_register_port.u_sync_request.q"]
reason = "register-port request level through pts_sync u_sync_request, which rst_n clears only while its own output is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.ack_level"]
reason = "register-port acknowledge level through pts_sync u_sync_ack"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.write_data", "u_register_port.write", "u_register_port.read_hold"]
reason = "held from request to acknowledge and from acknowledge to the request's fall by the four-phase handshake"

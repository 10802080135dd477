include = "signoff/pts_top.limits.toml"
design = "designs/pts_top.json"

[files]
synth = "build/pts_top/synth/pts_top.v"
def = "build/pts_top/results/asap7/pts_top/base/6_final.def"
gds = "build/pts_top/results/asap7/pts_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pts_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pts_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pts_tile"
lef = "build/views/pts_tile.lef"
gds = "build/pts_tile/results/asap7/pts_tile/base/6_final.gds"
lib = { slow = "build/views/pts_tile_slow.lib", fast = "build/views/pts_tile_fast.lib", typical = "build/views/pts_tile_typical.lib" }
report = "build/signoff/pts_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.ack_level"]
reason = "register-port handshake levels, each through pts_sync (u_sync_request, u_sync_ack)"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.write_data", "u_register_port.write", "u_register_port.read_hold"]
reason = "held from request to acknowledge and from acknowledge to the request's fall by the four-phase handshake"

include = "signoff/pts_top_fast.limits.toml"
design = "designs/pts_top_fast.json"

[files]
synth = "build/pts_top/synth/pts_top.v"
def = "build/pts_top/results/asap7/pts_top/base/6_final.def"
gds = "build/pts_top/results/asap7/pts_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pts_top.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pts_top.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = "833" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pts_tile"
lef = "build/views/pts_tile.lef"
gds = "build/pts_tile/results/asap7/pts_tile/base/6_final.gds"
lib = { slow = "build/views/pts_tile_slow.lib", fast = "build/views/pts_tile_fast.lib", typical = "build/views/pts_tile_typical.lib" }
report = "build/signoff/pts_tile_fast/report.json"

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

# supply bumps: 16 um pads on the M9 straps, every other strap pair (43.2 um) in rows 55 um apart,
# VSS between the VDD columns; five feed points along the strap under each pad
[power]
sources.VDD = [
    ["M9", 8.28, 27.0], ["M9", 8.28, 31.0], ["M9", 8.28, 35.0], ["M9", 8.28, 39.0], ["M9", 8.28, 43.0],
    ["M9", 51.48, 27.0], ["M9", 51.48, 31.0], ["M9", 51.48, 35.0], ["M9", 51.48, 39.0], ["M9", 51.48, 43.0],
    ["M9", 94.68, 27.0], ["M9", 94.68, 31.0], ["M9", 94.68, 35.0], ["M9", 94.68, 39.0], ["M9", 94.68, 43.0],
    ["M9", 137.88, 27.0], ["M9", 137.88, 31.0], ["M9", 137.88, 35.0], ["M9", 137.88, 39.0], ["M9", 137.88, 43.0],
    ["M9", 181.08, 27.0], ["M9", 181.08, 31.0], ["M9", 181.08, 35.0], ["M9", 181.08, 39.0], ["M9", 181.08, 43.0],
    ["M9", 224.28, 27.0], ["M9", 224.28, 31.0], ["M9", 224.28, 35.0], ["M9", 224.28, 39.0], ["M9", 224.28, 43.0],
    ["M9", 267.48, 27.0], ["M9", 267.48, 31.0], ["M9", 267.48, 35.0], ["M9", 267.48, 39.0], ["M9", 267.48, 43.0],
    ["M9", 310.68, 27.0], ["M9", 310.68, 31.0], ["M9", 310.68, 35.0], ["M9", 310.68, 39.0], ["M9", 310.68, 43.0],
    ["M9", 353.88, 27.0], ["M9", 353.88, 31.0], ["M9", 353.88, 35.0], ["M9", 353.88, 39.0], ["M9", 353.88, 43.0],
    ["M9", 397.08, 27.0], ["M9", 397.08, 31.0], ["M9", 397.08, 35.0], ["M9", 397.08, 39.0], ["M9", 397.08, 43.0],
    ["M9", 440.28, 27.0], ["M9", 440.28, 31.0], ["M9", 440.28, 35.0], ["M9", 440.28, 39.0], ["M9", 440.28, 43.0],
    ["M9", 8.28, 82.0], ["M9", 8.28, 86.0], ["M9", 8.28, 90.0], ["M9", 8.28, 94.0], ["M9", 8.28, 98.0],
    ["M9", 51.48, 82.0], ["M9", 51.48, 86.0], ["M9", 51.48, 90.0], ["M9", 51.48, 94.0], ["M9", 51.48, 98.0],
    ["M9", 94.68, 82.0], ["M9", 94.68, 86.0], ["M9", 94.68, 90.0], ["M9", 94.68, 94.0], ["M9", 94.68, 98.0],
    ["M9", 137.88, 82.0], ["M9", 137.88, 86.0], ["M9", 137.88, 90.0], ["M9", 137.88, 94.0], ["M9", 137.88, 98.0],
    ["M9", 181.08, 82.0], ["M9", 181.08, 86.0], ["M9", 181.08, 90.0], ["M9", 181.08, 94.0], ["M9", 181.08, 98.0],
    ["M9", 224.28, 82.0], ["M9", 224.28, 86.0], ["M9", 224.28, 90.0], ["M9", 224.28, 94.0], ["M9", 224.28, 98.0],
    ["M9", 267.48, 82.0], ["M9", 267.48, 86.0], ["M9", 267.48, 90.0], ["M9", 267.48, 94.0], ["M9", 267.48, 98.0],
    ["M9", 310.68, 82.0], ["M9", 310.68, 86.0], ["M9", 310.68, 90.0], ["M9", 310.68, 94.0], ["M9", 310.68, 98.0],
    ["M9", 353.88, 82.0], ["M9", 353.88, 86.0], ["M9", 353.88, 90.0], ["M9", 353.88, 94.0], ["M9", 353.88, 98.0],
    ["M9", 397.08, 82.0], ["M9", 397.08, 86.0], ["M9", 397.08, 90.0], ["M9", 397.08, 94.0], ["M9", 397.08, 98.0],
    ["M9", 440.28, 82.0], ["M9", 440.28, 86.0], ["M9", 440.28, 90.0], ["M9", 440.28, 94.0], ["M9", 440.28, 98.0],
    ["M9", 8.28, 137.0], ["M9", 8.28, 141.0], ["M9", 8.28, 145.0], ["M9", 8.28, 149.0], ["M9", 8.28, 153.0],
    ["M9", 51.48, 137.0], ["M9", 51.48, 141.0], ["M9", 51.48, 145.0], ["M9", 51.48, 149.0], ["M9", 51.48, 153.0],
    ["M9", 94.68, 137.0], ["M9", 94.68, 141.0], ["M9", 94.68, 145.0], ["M9", 94.68, 149.0], ["M9", 94.68, 153.0],
    ["M9", 137.88, 137.0], ["M9", 137.88, 141.0], ["M9", 137.88, 145.0], ["M9", 137.88, 149.0], ["M9", 137.88, 153.0],
    ["M9", 181.08, 137.0], ["M9", 181.08, 141.0], ["M9", 181.08, 145.0], ["M9", 181.08, 149.0], ["M9", 181.08, 153.0],
    ["M9", 224.28, 137.0], ["M9", 224.28, 141.0], ["M9", 224.28, 145.0], ["M9", 224.28, 149.0], ["M9", 224.28, 153.0],
    ["M9", 267.48, 137.0], ["M9", 267.48, 141.0], ["M9", 267.48, 145.0], ["M9", 267.48, 149.0], ["M9", 267.48, 153.0],
    ["M9", 310.68, 137.0], ["M9", 310.68, 141.0], ["M9", 310.68, 145.0], ["M9", 310.68, 149.0], ["M9", 310.68, 153.0],
    ["M9", 353.88, 137.0], ["M9", 353.88, 141.0], ["M9", 353.88, 145.0], ["M9", 353.88, 149.0], ["M9", 353.88, 153.0],
    ["M9", 397.08, 137.0], ["M9", 397.08, 141.0], ["M9", 397.08, 145.0], ["M9", 397.08, 149.0], ["M9", 397.08, 153.0],
    ["M9", 440.28, 137.0], ["M9", 440.28, 141.0], ["M9", 440.28, 145.0], ["M9", 440.28, 149.0], ["M9", 440.28, 153.0],
]
sources.VSS = [
    ["M9", 26.68, 27.0], ["M9", 26.68, 31.0], ["M9", 26.68, 35.0], ["M9", 26.68, 39.0], ["M9", 26.68, 43.0],
    ["M9", 69.88, 27.0], ["M9", 69.88, 31.0], ["M9", 69.88, 35.0], ["M9", 69.88, 39.0], ["M9", 69.88, 43.0],
    ["M9", 113.08, 27.0], ["M9", 113.08, 31.0], ["M9", 113.08, 35.0], ["M9", 113.08, 39.0], ["M9", 113.08, 43.0],
    ["M9", 156.28, 27.0], ["M9", 156.28, 31.0], ["M9", 156.28, 35.0], ["M9", 156.28, 39.0], ["M9", 156.28, 43.0],
    ["M9", 199.48, 27.0], ["M9", 199.48, 31.0], ["M9", 199.48, 35.0], ["M9", 199.48, 39.0], ["M9", 199.48, 43.0],
    ["M9", 242.68, 27.0], ["M9", 242.68, 31.0], ["M9", 242.68, 35.0], ["M9", 242.68, 39.0], ["M9", 242.68, 43.0],
    ["M9", 285.88, 27.0], ["M9", 285.88, 31.0], ["M9", 285.88, 35.0], ["M9", 285.88, 39.0], ["M9", 285.88, 43.0],
    ["M9", 329.08, 27.0], ["M9", 329.08, 31.0], ["M9", 329.08, 35.0], ["M9", 329.08, 39.0], ["M9", 329.08, 43.0],
    ["M9", 372.28, 27.0], ["M9", 372.28, 31.0], ["M9", 372.28, 35.0], ["M9", 372.28, 39.0], ["M9", 372.28, 43.0],
    ["M9", 415.48, 27.0], ["M9", 415.48, 31.0], ["M9", 415.48, 35.0], ["M9", 415.48, 39.0], ["M9", 415.48, 43.0],
    ["M9", 26.68, 82.0], ["M9", 26.68, 86.0], ["M9", 26.68, 90.0], ["M9", 26.68, 94.0], ["M9", 26.68, 98.0],
    ["M9", 69.88, 82.0], ["M9", 69.88, 86.0], ["M9", 69.88, 90.0], ["M9", 69.88, 94.0], ["M9", 69.88, 98.0],
    ["M9", 113.08, 82.0], ["M9", 113.08, 86.0], ["M9", 113.08, 90.0], ["M9", 113.08, 94.0], ["M9", 113.08, 98.0],
    ["M9", 156.28, 82.0], ["M9", 156.28, 86.0], ["M9", 156.28, 90.0], ["M9", 156.28, 94.0], ["M9", 156.28, 98.0],
    ["M9", 199.48, 82.0], ["M9", 199.48, 86.0], ["M9", 199.48, 90.0], ["M9", 199.48, 94.0], ["M9", 199.48, 98.0],
    ["M9", 242.68, 82.0], ["M9", 242.68, 86.0], ["M9", 242.68, 90.0], ["M9", 242.68, 94.0], ["M9", 242.68, 98.0],
    ["M9", 285.88, 82.0], ["M9", 285.88, 86.0], ["M9", 285.88, 90.0], ["M9", 285.88, 94.0], ["M9", 285.88, 98.0],
    ["M9", 329.08, 82.0], ["M9", 329.08, 86.0], ["M9", 329.08, 90.0], ["M9", 329.08, 94.0], ["M9", 329.08, 98.0],
    ["M9", 372.28, 82.0], ["M9", 372.28, 86.0], ["M9", 372.28, 90.0], ["M9", 372.28, 94.0], ["M9", 372.28, 98.0],
    ["M9", 415.48, 82.0], ["M9", 415.48, 86.0], ["M9", 415.48, 90.0], ["M9", 415.48, 94.0], ["M9", 415.48, 98.0],
    ["M9", 26.68, 137.0], ["M9", 26.68, 141.0], ["M9", 26.68, 145.0], ["M9", 26.68, 149.0], ["M9", 26.68, 153.0],
    ["M9", 69.88, 137.0], ["M9", 69.88, 141.0], ["M9", 69.88, 145.0], ["M9", 69.88, 149.0], ["M9", 69.88, 153.0],
    ["M9", 113.08, 137.0], ["M9", 113.08, 141.0], ["M9", 113.08, 145.0], ["M9", 113.08, 149.0], ["M9", 113.08, 153.0],
    ["M9", 156.28, 137.0], ["M9", 156.28, 141.0], ["M9", 156.28, 145.0], ["M9", 156.28, 149.0], ["M9", 156.28, 153.0],
    ["M9", 199.48, 137.0], ["M9", 199.48, 141.0], ["M9", 199.48, 145.0], ["M9", 199.48, 149.0], ["M9", 199.48, 153.0],
    ["M9", 242.68, 137.0], ["M9", 242.68, 141.0], ["M9", 242.68, 145.0], ["M9", 242.68, 149.0], ["M9", 242.68, 153.0],
    ["M9", 285.88, 137.0], ["M9", 285.88, 141.0], ["M9", 285.88, 145.0], ["M9", 285.88, 149.0], ["M9", 285.88, 153.0],
    ["M9", 329.08, 137.0], ["M9", 329.08, 141.0], ["M9", 329.08, 145.0], ["M9", 329.08, 149.0], ["M9", 329.08, 153.0],
    ["M9", 372.28, 137.0], ["M9", 372.28, 141.0], ["M9", 372.28, 145.0], ["M9", 372.28, 149.0], ["M9", 372.28, 153.0],
    ["M9", 415.48, 137.0], ["M9", 415.48, 141.0], ["M9", 415.48, 145.0], ["M9", 415.48, 149.0], ["M9", 415.48, 153.0],
]

# the register port's request during rst_n and a write cut by rst_cfg_n, which the testbench leaves open
[[extra_bench]]
top = "pts_extra_tb"
files = ["tests/extra/pts_extra_tb.sv"]
plusargs = ["+test=pending_request", "+test=cancelled_write"]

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

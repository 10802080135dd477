include = "signoff/pts_top.limits.toml"
design = "designs/pts_top.json"

[files]
synth = "build/pts_top/results/1_synth.v"
def = "build/pts_top/results/6_final.def"
gds = "build/pts_top/results/6_final.gds"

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
gds = "build/pts_tile/results/6_final.gds"
lib = { slow = "build/views/pts_tile_slow.lib", fast = "build/views/pts_tile_fast.lib", typical = "build/views/pts_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level", "u_regport.acknowledge_level"]
reason = "register-port handshake levels, each through pts_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_address", "u_regport.hold_write_data", "u_regport.hold_write", "u_regport.read_data_hold"]
reason = "held from request to acknowledge and from acknowledge to the request's fall by the four-phase handshake"

include = "signoff/pts_tile_fast.limits.toml"
design = "designs/pts_tile_fast.json"

[files]
synth = "build/pts_tile/synth/pts_tile.v"
def = "build/pts_tile/results/asap7/pts_tile/base/6_final.def"
gds = "build/pts_tile/results/asap7/pts_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pts_tile.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pts_tile.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = "833" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

# tile port budgets: 35% of the period inside the tile on each side, the rest for the top's wiring
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

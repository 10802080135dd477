include = "signoff/pts_tile.limits.toml"
design = "designs/pts_tile.json"

[files]
synth = "build/pts_tile/results/1_synth.v"
def = "build/pts_tile/results/6_final.def"
gds = "build/pts_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pts_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pts_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

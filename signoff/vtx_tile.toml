# Fit tile sign-off
include = "signoff/vtx_tile.limits.toml"
design = "designs/vtx_tile.json"

[files]
synth = "build/vtx_tile/synth/synth.v"
def = "build/vtx_tile/final/vtx_tile.def"
gds = "build/vtx_tile/final/vtx_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_tile.shift.sdc"]

# Scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the layout flow"

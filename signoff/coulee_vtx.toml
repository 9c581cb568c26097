# Engine top sign-off
include = "signoff/coulee_vtx.limits.toml"
design = "design.json"

[files]
synth = "build/coulee_vtx/synth/synth.v"
def = "build/coulee_vtx/final/coulee_vtx.def"
gds = "build/coulee_vtx/final/coulee_vtx.gds"

[[mode]]
name = "func"
sdc = ["constraints/coulee_vtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coulee_vtx.shift.sdc"]

# Kit SRAMs, simulated with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Hardened fit tile
[[macro]]
name = "vtx_tile"
lef = "build/vtx_tile/views/vtx_tile.lef"
gds = "build/vtx_tile/final/vtx_tile.gds"
lib = { slow = "build/vtx_tile/views/vtx_tile_SS.lib", typical = "build/vtx_tile/views/vtx_tile_TT.lib", fast = "build/vtx_tile/views/vtx_tile_FF.lib" }

# Scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the layout flow"

# Reset and AXI4-Lite crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronizers in each domain"

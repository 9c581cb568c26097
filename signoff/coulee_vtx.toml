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

# Word addressing on AXI4-Lite
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "the registers are 32-bit words, and address bits 1:0 are ignored as the interface specifies"

# Scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the layout flow, through the four chains of each tile, whose scan inputs the RTL ties low"

# Reset and AXI4-Lite crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronizers in each domain"


# AXI4-Lite handshake between csr_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_slave.request", "u_csr_bridge_core.acknowledge", "u_reset_control.core_ready"]
reason = "the four-phase request and acknowledge and the core's out-of-reset status each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_slave.request_write", "u_csr_slave.request_strobe_full", "u_csr_slave.request_address", "u_csr_slave.request_data"]
to = ["u_csr_bridge_core.access_write", "u_csr_bridge_core.access_strobe_full", "u_csr_bridge_core.access_address", "u_csr_bridge_core.access_data"]
reason = "held stable while the request is up, and loaded in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge_core.response_data", "u_csr_bridge_core.response_error"]
to = ["u_csr_slave.csr_rdata", "u_csr_slave.csr_bresp", "u_csr_slave.csr_rresp"]
reason = "held stable while the acknowledge is up, and loaded in csr_clk only on the synchronized acknowledge"

# Bump array on the M9 straps
# Each rail has a bump every 50 um along every fourth strap of its own, the two rails
# staggered by about 20 um across and 25 um along. A bump is a 16 um pad, so it feeds
# its strap at three points 8 um apart.
[power]
sources.VDD = [
  ["M9", 9.33, 7.0], ["M9", 9.33, 15.0], ["M9", 9.33, 23.0], ["M9", 59.33, 7.0], ["M9", 59.33, 15.0], ["M9", 59.33, 23.0], ["M9", 109.33, 7.0], ["M9", 109.33, 15.0], ["M9", 109.33, 23.0], ["M9", 159.33, 7.0], ["M9", 159.33, 15.0], ["M9", 159.33, 23.0], ["M9", 209.33, 7.0], ["M9", 209.33, 15.0], ["M9", 209.33, 23.0], ["M9", 259.33, 7.0], ["M9", 259.33, 15.0], ["M9", 259.33, 23.0], ["M9", 309.33, 7.0], ["M9", 309.33, 15.0], ["M9", 309.33, 23.0], ["M9", 359.33, 7.0], ["M9", 359.33, 15.0], ["M9", 359.33, 23.0], ["M9", 409.33, 7.0], ["M9", 409.33, 15.0], ["M9", 409.33, 23.0],
  ["M9", 9.33, 57.0], ["M9", 9.33, 65.0], ["M9", 9.33, 73.0], ["M9", 59.33, 57.0], ["M9", 59.33, 65.0], ["M9", 59.33, 73.0], ["M9", 109.33, 57.0], ["M9", 109.33, 65.0], ["M9", 109.33, 73.0], ["M9", 159.33, 57.0], ["M9", 159.33, 65.0], ["M9", 159.33, 73.0], ["M9", 209.33, 57.0], ["M9", 209.33, 65.0], ["M9", 209.33, 73.0], ["M9", 259.33, 57.0], ["M9", 259.33, 65.0], ["M9", 259.33, 73.0], ["M9", 309.33, 57.0], ["M9", 309.33, 65.0], ["M9", 309.33, 73.0], ["M9", 359.33, 57.0], ["M9", 359.33, 65.0], ["M9", 359.33, 73.0], ["M9", 409.33, 57.0], ["M9", 409.33, 65.0], ["M9", 409.33, 73.0],
  ["M9", 9.33, 107.0], ["M9", 9.33, 115.0], ["M9", 9.33, 123.0], ["M9", 59.33, 107.0], ["M9", 59.33, 115.0], ["M9", 59.33, 123.0], ["M9", 109.33, 107.0], ["M9", 109.33, 115.0], ["M9", 109.33, 123.0], ["M9", 159.33, 107.0], ["M9", 159.33, 115.0], ["M9", 159.33, 123.0], ["M9", 209.33, 107.0], ["M9", 209.33, 115.0], ["M9", 209.33, 123.0], ["M9", 259.33, 107.0], ["M9", 259.33, 115.0], ["M9", 259.33, 123.0], ["M9", 309.33, 107.0], ["M9", 309.33, 115.0], ["M9", 309.33, 123.0], ["M9", 359.33, 107.0], ["M9", 359.33, 115.0], ["M9", 359.33, 123.0], ["M9", 409.33, 107.0], ["M9", 409.33, 115.0], ["M9", 409.33, 123.0],
  ["M9", 9.33, 157.0], ["M9", 9.33, 165.0], ["M9", 9.33, 173.0], ["M9", 59.33, 157.0], ["M9", 59.33, 165.0], ["M9", 59.33, 173.0], ["M9", 109.33, 157.0], ["M9", 109.33, 165.0], ["M9", 109.33, 173.0], ["M9", 159.33, 157.0], ["M9", 159.33, 165.0], ["M9", 159.33, 173.0], ["M9", 209.33, 157.0], ["M9", 209.33, 165.0], ["M9", 209.33, 173.0], ["M9", 259.33, 157.0], ["M9", 259.33, 165.0], ["M9", 259.33, 173.0], ["M9", 309.33, 157.0], ["M9", 309.33, 165.0], ["M9", 309.33, 173.0], ["M9", 359.33, 157.0], ["M9", 359.33, 165.0], ["M9", 359.33, 173.0], ["M9", 409.33, 157.0], ["M9", 409.33, 165.0], ["M9", 409.33, 173.0],
  ["M9", 9.33, 207.0], ["M9", 9.33, 215.0], ["M9", 9.33, 223.0], ["M9", 59.33, 207.0], ["M9", 59.33, 215.0], ["M9", 59.33, 223.0], ["M9", 109.33, 207.0], ["M9", 109.33, 215.0], ["M9", 109.33, 223.0], ["M9", 159.33, 207.0], ["M9", 159.33, 215.0], ["M9", 159.33, 223.0], ["M9", 209.33, 207.0], ["M9", 209.33, 215.0], ["M9", 209.33, 223.0], ["M9", 259.33, 207.0], ["M9", 259.33, 215.0], ["M9", 259.33, 223.0], ["M9", 309.33, 207.0], ["M9", 309.33, 215.0], ["M9", 309.33, 223.0], ["M9", 359.33, 207.0], ["M9", 359.33, 215.0], ["M9", 359.33, 223.0], ["M9", 409.33, 207.0], ["M9", 409.33, 215.0], ["M9", 409.33, 223.0],
  ["M9", 9.33, 257.0], ["M9", 9.33, 265.0], ["M9", 9.33, 273.0], ["M9", 59.33, 257.0], ["M9", 59.33, 265.0], ["M9", 59.33, 273.0], ["M9", 109.33, 257.0], ["M9", 109.33, 265.0], ["M9", 109.33, 273.0], ["M9", 159.33, 257.0], ["M9", 159.33, 265.0], ["M9", 159.33, 273.0], ["M9", 209.33, 257.0], ["M9", 209.33, 265.0], ["M9", 209.33, 273.0], ["M9", 259.33, 257.0], ["M9", 259.33, 265.0], ["M9", 259.33, 273.0], ["M9", 309.33, 257.0], ["M9", 309.33, 265.0], ["M9", 309.33, 273.0], ["M9", 359.33, 257.0], ["M9", 359.33, 265.0], ["M9", 359.33, 273.0], ["M9", 409.33, 257.0], ["M9", 409.33, 265.0], ["M9", 409.33, 273.0],
  ["M9", 9.33, 307.0], ["M9", 9.33, 315.0], ["M9", 9.33, 323.0], ["M9", 59.33, 307.0], ["M9", 59.33, 315.0], ["M9", 59.33, 323.0], ["M9", 109.33, 307.0], ["M9", 109.33, 315.0], ["M9", 109.33, 323.0], ["M9", 159.33, 307.0], ["M9", 159.33, 315.0], ["M9", 159.33, 323.0], ["M9", 209.33, 307.0], ["M9", 209.33, 315.0], ["M9", 209.33, 323.0], ["M9", 259.33, 307.0], ["M9", 259.33, 315.0], ["M9", 259.33, 323.0], ["M9", 309.33, 307.0], ["M9", 309.33, 315.0], ["M9", 309.33, 323.0], ["M9", 359.33, 307.0], ["M9", 359.33, 315.0], ["M9", 359.33, 323.0], ["M9", 409.33, 307.0], ["M9", 409.33, 315.0], ["M9", 409.33, 323.0],
]
sources.VSS = [
  ["M9", 28.08, 32.0], ["M9", 28.08, 40.0], ["M9", 28.08, 48.0], ["M9", 78.08, 32.0], ["M9", 78.08, 40.0], ["M9", 78.08, 48.0], ["M9", 128.08, 32.0], ["M9", 128.08, 40.0], ["M9", 128.08, 48.0], ["M9", 178.08, 32.0], ["M9", 178.08, 40.0], ["M9", 178.08, 48.0], ["M9", 228.08, 32.0], ["M9", 228.08, 40.0], ["M9", 228.08, 48.0], ["M9", 278.08, 32.0], ["M9", 278.08, 40.0], ["M9", 278.08, 48.0], ["M9", 328.08, 32.0], ["M9", 328.08, 40.0], ["M9", 328.08, 48.0], ["M9", 378.08, 32.0], ["M9", 378.08, 40.0], ["M9", 378.08, 48.0], ["M9", 428.08, 32.0], ["M9", 428.08, 40.0], ["M9", 428.08, 48.0],
  ["M9", 28.08, 82.0], ["M9", 28.08, 90.0], ["M9", 28.08, 98.0], ["M9", 78.08, 82.0], ["M9", 78.08, 90.0], ["M9", 78.08, 98.0], ["M9", 128.08, 82.0], ["M9", 128.08, 90.0], ["M9", 128.08, 98.0], ["M9", 178.08, 82.0], ["M9", 178.08, 90.0], ["M9", 178.08, 98.0], ["M9", 228.08, 82.0], ["M9", 228.08, 90.0], ["M9", 228.08, 98.0], ["M9", 278.08, 82.0], ["M9", 278.08, 90.0], ["M9", 278.08, 98.0], ["M9", 328.08, 82.0], ["M9", 328.08, 90.0], ["M9", 328.08, 98.0], ["M9", 378.08, 82.0], ["M9", 378.08, 90.0], ["M9", 378.08, 98.0], ["M9", 428.08, 82.0], ["M9", 428.08, 90.0], ["M9", 428.08, 98.0],
  ["M9", 28.08, 132.0], ["M9", 28.08, 140.0], ["M9", 28.08, 148.0], ["M9", 78.08, 132.0], ["M9", 78.08, 140.0], ["M9", 78.08, 148.0], ["M9", 128.08, 132.0], ["M9", 128.08, 140.0], ["M9", 128.08, 148.0], ["M9", 178.08, 132.0], ["M9", 178.08, 140.0], ["M9", 178.08, 148.0], ["M9", 228.08, 132.0], ["M9", 228.08, 140.0], ["M9", 228.08, 148.0], ["M9", 278.08, 132.0], ["M9", 278.08, 140.0], ["M9", 278.08, 148.0], ["M9", 328.08, 132.0], ["M9", 328.08, 140.0], ["M9", 328.08, 148.0], ["M9", 378.08, 132.0], ["M9", 378.08, 140.0], ["M9", 378.08, 148.0], ["M9", 428.08, 132.0], ["M9", 428.08, 140.0], ["M9", 428.08, 148.0],
  ["M9", 28.08, 182.0], ["M9", 28.08, 190.0], ["M9", 28.08, 198.0], ["M9", 78.08, 182.0], ["M9", 78.08, 190.0], ["M9", 78.08, 198.0], ["M9", 128.08, 182.0], ["M9", 128.08, 190.0], ["M9", 128.08, 198.0], ["M9", 178.08, 182.0], ["M9", 178.08, 190.0], ["M9", 178.08, 198.0], ["M9", 228.08, 182.0], ["M9", 228.08, 190.0], ["M9", 228.08, 198.0], ["M9", 278.08, 182.0], ["M9", 278.08, 190.0], ["M9", 278.08, 198.0], ["M9", 328.08, 182.0], ["M9", 328.08, 190.0], ["M9", 328.08, 198.0], ["M9", 378.08, 182.0], ["M9", 378.08, 190.0], ["M9", 378.08, 198.0], ["M9", 428.08, 182.0], ["M9", 428.08, 190.0], ["M9", 428.08, 198.0],
  ["M9", 28.08, 232.0], ["M9", 28.08, 240.0], ["M9", 28.08, 248.0], ["M9", 78.08, 232.0], ["M9", 78.08, 240.0], ["M9", 78.08, 248.0], ["M9", 128.08, 232.0], ["M9", 128.08, 240.0], ["M9", 128.08, 248.0], ["M9", 178.08, 232.0], ["M9", 178.08, 240.0], ["M9", 178.08, 248.0], ["M9", 228.08, 232.0], ["M9", 228.08, 240.0], ["M9", 228.08, 248.0], ["M9", 278.08, 232.0], ["M9", 278.08, 240.0], ["M9", 278.08, 248.0], ["M9", 328.08, 232.0], ["M9", 328.08, 240.0], ["M9", 328.08, 248.0], ["M9", 378.08, 232.0], ["M9", 378.08, 240.0], ["M9", 378.08, 248.0], ["M9", 428.08, 232.0], ["M9", 428.08, 240.0], ["M9", 428.08, 248.0],
  ["M9", 28.08, 282.0], ["M9", 28.08, 290.0], ["M9", 28.08, 298.0], ["M9", 78.08, 282.0], ["M9", 78.08, 290.0], ["M9", 78.08, 298.0], ["M9", 128.08, 282.0], ["M9", 128.08, 290.0], ["M9", 128.08, 298.0], ["M9", 178.08, 282.0], ["M9", 178.08, 290.0], ["M9", 178.08, 298.0], ["M9", 228.08, 282.0], ["M9", 228.08, 290.0], ["M9", 228.08, 298.0], ["M9", 278.08, 282.0], ["M9", 278.08, 290.0], ["M9", 278.08, 298.0], ["M9", 328.08, 282.0], ["M9", 328.08, 290.0], ["M9", 328.08, 298.0], ["M9", 378.08, 282.0], ["M9", 378.08, 290.0], ["M9", 378.08, 298.0], ["M9", 428.08, 282.0], ["M9", 428.08, 290.0], ["M9", 428.08, 298.0],
]

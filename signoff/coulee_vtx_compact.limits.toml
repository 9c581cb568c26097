# Engine top, compact derivative: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells: twice its estimate of 12,000
cells = 24000

[limits]
# The 3% static drop is shared: 2% at the top, 1% inside each tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM draws 3 mW for the drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 3.0

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite clock, functional
[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

# Scan shift on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["csr_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.067]

# Track stream from the adjacent track-fit block
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Vertex stream across the spine
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, 30% of the 10 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Engine throughput: a pair every 75 cycles or fewer
[[goal]]
figure = "bench_cycles_per_pair"
max = 75

# Compact outline: about 1.3:1 around the compact tiles, at most 125,000 um2 (the
# released top is 142,572 um2)
[[goal]]
figure = "die_area_um2"
max = 125000

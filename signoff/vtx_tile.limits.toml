# Fit tile: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the tile's estimate of 26,000
cells = 52000

[limits]
# The 3% static drop is shared: 1% inside the tile, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Tile throughput at two fit contexts
[[goal]]
figure = "bench_cycles_per_pair"
max = 600

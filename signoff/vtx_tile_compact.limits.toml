# Fit tile, compact derivative: the specification's limits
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

# Tile throughput: a pair every 600 cycles or fewer
[[goal]]
figure = "bench_cycles_per_pair"
max = 600

# Compact outline: 2:1 at 70% utilization, at most 9,000 um2 (the released tile is
# 10,550 um2 at 58%)
[[goal]]
figure = "die_area_um2"
max = 9000

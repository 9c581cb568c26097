# Fit tile, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the tile's estimate of 26,000
cells = 52000

[limits]
# The 3% static drop is shared: 0.6% inside the tile, 2.4% at the top. At 900 MHz the
# tile drew 0.35% and the top 1.76%, and both grow with the clock.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# Outline of the 900 MHz tile, so that the grade drops into the same engine floorplan
[[goal]]
figure = "die_area_um2"
min = 10549
max = 10552

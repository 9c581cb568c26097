# Fit tile settings of the compact derivative

source [file join [file dirname [info script]] vtx_tile.tcl]

# Floorplan
# 2:1 at 70% of the released routed cell area with the spares (doc/plan.rst)
set floorplan_utilization 0.70
set floorplan_outline {132.84 66.42}

# Spare cells
# Groups of the RVT set on a grid of 6 by 4 over the core, tied low, outputs open
set spare_cells {INVx1 inv0 INVx1 inv1 NAND2x1 nand0 NAND2x1 nand1 NOR2x1 nor0 NOR2x1 nor1 AOI21x1 aoi
  OAI21x1 oai XOR2x1 xor BUFx2 buf SDFHx1 flop0 SDFHx1 flop1}
set spare_flavor _ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_grid {6 4}
set spare_clock clk
set spare_scan_enable scan_en

# Placement
set place_density 0.76

# Clock tree
# The derivative limits the clock-path transition to 80 ps at SS. The tree aims lower, because
# routing adds to the slew that the tree builder estimates.
set cts_sink_slew 65

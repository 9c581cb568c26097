# Engine top settings of the compact derivative

source [file join [file dirname [info script]] coulee_vtx.tcl]

# Spare cells
# Groups on a grid over the die, each moved off the macros to the nearest free stretch of row
set spare_cells {INVx1 inv0 INVx1 inv1 NAND2x1 nand0 NAND2x1 nand1 NOR2x1 nor0 NOR2x1 nor1 AOI21x1 aoi
  OAI21x1 oai XOR2x1 xor BUFx2 buf SDFHx1 flop0 SDFHx1 flop1}
set spare_flavor _ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_grid {7 5}
set spare_clock clk
set spare_scan_enable scan_en

# Clock tree
# The derivative limits the clock-path transition to 80 ps at SS. The tree aims lower, because
# routing adds to the slew that the tree builder estimates.
set cts_sink_slew 65

# Fit tile settings of the 1.1 GHz grade

source [file join [file dirname [info script]] vtx_tile.tcl]

# Floorplan
# The grade keeps the released outline, so its synthesized area does not size it.
set floorplan_outline {145.26 72.63}

# Clock tree
# The grade limits the clock-path transition to 80 ps at SS. The tree aims lower, because
# routing adds to the slew that the tree builder estimates.
set cts_sink_slew 65

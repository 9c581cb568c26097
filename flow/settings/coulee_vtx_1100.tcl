# Engine top settings of the 1.1 GHz grade

source [file join [file dirname [info script]] coulee_vtx.tcl]

# Clock tree
# The grade limits the clock-path transition to 80 ps at SS. The tree aims lower, because
# routing adds to the slew that the tree builder estimates.
set cts_sink_slew 65

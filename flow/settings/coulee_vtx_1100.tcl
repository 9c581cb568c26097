# Engine top settings of the 1.1 GHz grade

source [file join [file dirname [info script]] coulee_vtx.tcl]

# Placement
# Setup repair put the csr_clk synchronizer of rst_n straight on the port to meet its bound,
# which left the port with no buffer. A held buffer keeps the port on a buffer alone.
set place_buffered_inputs {rst_n}

# Clock tree
# The grade limits the clock-path transition to 80 ps at SS. The tree aims lower, because
# routing adds to the slew that the tree builder estimates.
set cts_sink_slew 65

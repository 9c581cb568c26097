# Engine top ECO settings by stage

# Patch placement
# New cells start at the mean of the pins that they connect to and are then legalized,
# with every released cell locked, within this distance of their start.
set eco_place_rounds 20
set eco_place_displacement {40 20}

# Clock attachment
# A new flop or clock gate joins the nearest leaf of its clock's tree that clocks only
# flops and gates, so that the tree's root gates, macros and trunk stay as released.
set eco_leaf_fanout_limit 40

# Scan
# New flops join the core chain whose element lies nearest to them, between two
# neighbouring elements of that chain.
set eco_scan_exclude {*sync*}

# Repair of the new nets
set eco_isolation_buffer BUFx2_ASAP7_75t_R
set eco_shared_load_limit 4
set eco_slew_margin 10
set eco_hold_margin 12
set eco_setup_margin 15

# Engine top ECO settings by stage

# Patch placement
# New cells start at the mean of the pins that they connect to and are then legalized,
# with every released cell locked, within this distance of their start.
set eco_place_rounds 20
set eco_place_displacement {40 20}

# Clock attachment
# A new flop or clock gate joins a leaf of its clock's tree that clocks only flops and
# gates, so that the tree's root gates, macros and trunk stay as released. Among the
# leaves within the radius, each picosecond from the median leaf arrival counts like
# two microns of distance.
set eco_leaf_fanout_limit 40
set eco_leaf_radius 40
set eco_leaf_ps_per_um 0.5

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

# Fit tile settings by stage

# Floorplan
# Growth covers repair and the clock tree from the scan netlist to the routed tile.
set floorplan_aspect 2.0
set floorplan_utilization 0.58
set floorplan_growth 1.16
set floorplan_core_margin 1.08
set floorplan_outline {}
set floorplan_routing_layers M2-M6
set floorplan_clock_layers M4-M6
set floorplan_tap_distance 25

# Pins on the south edge, west to east
# The top mirrors tiles across the spines, so only the south edge carries pins.
set pins_layer M5
set pins_edge_margin 2.0
set pins_west {feed_data[*] feed_tag[*] feed_valid feed_cfg feed_last feed_credit}
set pins_middle {rst_n clk test_mode scan_en}
set pins_east {res_ready res_valid res_last res_pass res_busy res_data[*] scan_in[*] scan_out[*]}

# Power grid
set grid_rail_width 0.018
set grid_vertical_layer M5
set grid_vertical_width 0.12
set grid_vertical_pitch 5.4
set grid_horizontal_layer M6
set grid_horizontal_width 0.288
set grid_horizontal_pitch 5.4
set grid_pin_layer M6

# Scan
set scan_ports_by_clock {clk {0 1 2 3}}
set scan_blocks {}
set scan_sync_first {}
set scan_band 1.08
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*DC_*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set place_density 0.64
set place_seed 1

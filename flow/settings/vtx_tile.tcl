# Fit tile settings by stage

# Floorplan
# Growth covers repair and the clock tree from the scan netlist to the routed tile. The
# value is the one measured on the first routed run (runs/tile_route_first.rst).
set floorplan_aspect 2.0
set floorplan_utilization 0.58
set floorplan_growth 1.06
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
set scan_sync_first {}
set scan_band 1.08
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*DC_*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set place_density 0.64
set place_seed 1
set place_input_buffer BUFx2_ASAP7_75t_R
set place_unbuffered_inputs {clk scan_en test_mode}

# Repair of slew and load, from placement on
# The test_mode tree to the clock gates ended 3% over its SS limit after routing with no margin.
set repair_slew_margin 10
set repair_test_ports {scan_en test_mode}

# Clock tree
# LVT buffers and an M5 wire estimate keep the tile's insertion under its 240 ps budget at SS.
set cts_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew 30
set cts_sink_slew 75

# Repair after the tree, setup at SS and hold at FF
# The hold margin covers extraction and the few picoseconds that flat timing at the top reads worse.
set repair_setup_margin 15
set repair_hold_margin 12

# Routing
set route_layer_adjustment 0.25
set route_setup_floor -25

# Threshold voltage recovery
# Logic cells move to RVT, and SLVT clock cells to LVT, while these slacks hold.
# Sign-off read the tile's setup 6 ps better than the layout tool on the first routed run,
# and flat timing at the top the same, so 25 ps stays in hand.
set recover_setup_margin 25
set recover_hold_margin 12

# Final database
# Fill of every threshold voltage, since the filler placement matches each gap's implant
set final_fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pictures
set image_supply_nets 1

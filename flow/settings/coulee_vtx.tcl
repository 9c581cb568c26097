# Engine top settings by stage

# Floorplan
# Widths are in microns across the data flow, west to east. The tile size comes from its
# abstract, so the outline follows the tile.
set floorplan_core_margin 1.08
# Only M7 crosses the tiles, so the spines and channels carry the rest on M2 to M6.
set floorplan_routing_layers M2-M7
set floorplan_clock_layers M4-M7
set floorplan_tap_distance 25
set floorplan_tile_master vtx_tile
set floorplan_store_master fakeram_256x128
set floorplan_store_pattern u_event_store.*
set floorplan_queue_pattern u_collector.*
set floorplan_root_gate_pattern {g_tile\[([0-9]+)\]\.u_clock_gate\..*}
set floorplan_tile_pattern {g_tile\[([0-9]+)\]\.u_tile}
set floorplan_edge_gap 3.0
set floorplan_store_gap 2.16
set floorplan_builder_width 30.0
set floorplan_collector_width 30.0
set floorplan_spine 12.0
set floorplan_column_channel 12.0
set floorplan_middle_channel 6.0
set floorplan_stack_margin 4.32
set floorplan_halo 1.08
set floorplan_track_step 0.432

# Event store channel
# Every SRAM input needs about 50 ps of hold, which is about five buffers an input, and
# the two SRAMs at each height share the channel between the columns.
set store_hold_buffers 5
set store_hold_buffer BUFx2_ASAP7_75t_R
set store_channel_density 0.25
set store_channel_least 10.0

# Pins
# West and east edges take the horizontal layers, north and south the vertical ones.
set pins_west_layers {M4 M6}
set pins_east_layers {M4 M6}
set pins_north_layers {M5 M7}
set pins_south_layers {M5 M7}
set pins_track {trk_tdata[*] trk_tvalid trk_tlast trk_tready}
set pins_core_clock {clk rst_n}
set pins_vertex {vtx_tdata[*] vtx_tvalid vtx_tlast vtx_tready}
set pins_register {csr_clk csr_rst_n csr_aw* csr_w* csr_b* csr_ar* csr_r*}
set pins_register_scan {scan_in[9] scan_out[9]}
set pins_test {scan_en test_mode scan_in[8] scan_out[8]}
set pins_tile_scan {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3]
  scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]}

# Power grid
# The mesh runs on M8 and M9 and reaches the cell rails through M5 to M7 straps, the tiles
# at their M6 supply pins through M7, and the SRAMs at their M4 pins through M5. The M8
# and M9 straps stand 12.5 um apart, because the event store's six SRAMs draw their
# 18 mW at the west edge and a 25 um mesh dropped 2.7% on VSS there.
set grid_rail_width 0.018
set grid_m5_width 0.12
set grid_m5_pitch 10.8
set grid_m6_width 0.288
set grid_m6_pitch 10.8
set grid_m7_width 0.544
set grid_m7_pitch 10.8
set grid_m8_width 1.6
set grid_m8_pitch 12.5
set grid_m9_width 1.6
set grid_m9_pitch 12.5
set grid_sram_strap_width 0.12
set grid_sram_strap_pitch 2.16
set grid_cut_pitch_m6_m7 0.078
set grid_cut_pitch_m8_m9 0.114
set grid_m8_resistance 8.4e-3
set grid_m9_resistance 8.9e-3

# Scan
# Chains 0 to 7 each take one tile's four chains and a share of the core flops, chain 8
# the rest of the core flops and chain 9 the csr_clk flops.
set scan_tile_chains 4
set scan_core_chains 9
set scan_register_chain 9
set scan_register_clock csr_clk
set scan_core_clock clk
set scan_sync_first {*_sync.meta*}
set scan_bucket 10.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*DC_*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set place_density 0.55
set place_seed 1
set place_input_buffer BUFx2_ASAP7_75t_R
set place_unbuffered_inputs {clk csr_clk scan_en test_mode}

# Congestion
set congestion_layers {M2 M3 M4 M5 M6 M7}

# Repair of slew and load, from the clock tree on
set repair_slew_margin 10
set repair_test_ports {scan_en test_mode}

# Clock tree
# LVT buffers and an M5 wire estimate keep the trunk and root gates within the 300 ps left
# beside the tile's own tree. The tile's clock pin carries that tree in its timing view, so
# the tile's root gate is reached earlier by its latency. The SRAM clock pins are taken off
# the clock net while the tree is built, and each gets a leaf buffer of its own on the
# register tree afterwards.
set cts_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew 40
set cts_sink_slew 75
set cts_root_gate_flavor L
set cts_sram_masters {fakeram_256x128 fakeram7_256x32}
set cts_sram_clock_pin clk
set cts_sram_buffer BUFx8_ASAP7_75t_L

# Repair after the tree, setup at SS and hold at SS and FF
# The hold margin comes on top of the SRAMs' own 50 ps hold requirement.
set repair_setup_margin 15
set repair_hold_margin 12

# Routing
set route_layer_adjustment 0.25
set route_setup_floor -25

# Threshold voltage recovery
# Logic cells move to RVT, and SLVT clock cells to LVT, while these slacks hold.
# Sign-off read the top's setup 15 ps worse than the layout tool on the first routed run,
# so 40 ps stays in hand.
set recover_setup_margin 40
set recover_hold_margin 12

# Final database
# Fill of every threshold voltage, since the filler placement matches each gap's implant
set final_fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pictures
# The supply mesh is left out, since the M8 and M9 straps would cover the cells and channels.
set image_supply_nets 0

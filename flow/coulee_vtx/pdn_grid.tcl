# Engine top power grid

# Give M8 and M9 a resistance
# The kit's estimates leave both without one, which stops any drop analysis of the mesh.
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance

# Rails, straps and the M9 supply pins
# The M9 straps are the top's supply pins, where the bump array lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -pitch $grid_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -pitch $grid_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# Reach the tiles at their M6 supply pins
define_pdn_grid -name tiles -macro -cells $floorplan_tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid tiles -layers {M7 M8}

# Reach the SRAMs at their M4 supply pins
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $grid_sram_strap_width -pitch $grid_sram_strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

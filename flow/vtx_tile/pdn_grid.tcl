# Fit tile power grid

# Rails and straps
# The straps on M6 are the tile's supply pins, which the top's mesh reaches from M8 through M7.
define_pdn_grid -name tile -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid tile -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid tile -layer $grid_vertical_layer -width $grid_vertical_width -spacing 0.072 \
  -pitch $grid_vertical_pitch -offset 0.3
add_pdn_stripe -grid tile -layer $grid_horizontal_layer -width $grid_horizontal_width -spacing 0.096 \
  -pitch $grid_horizontal_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

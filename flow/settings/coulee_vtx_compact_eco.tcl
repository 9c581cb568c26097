# Compact top settings of the metal-only ECO on its spares

# Routing
# The patch routes within the released signal layers, below the M8 and M9 supply mesh.
set spare_eco_bottom_layer M2
set spare_eco_top_layer M7

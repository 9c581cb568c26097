# Engine bump array

# Bumps on the M9 straps
# The layout does not read these. They give the package's supply pattern, from which
# the sign-off's feed points are generated.
# Each rail has a bump every grid_bump_pitch along and across its straps, so the pitch
# must be a whole number of M9 pitches (four at 12.5 um). The first bump of a rail sits
# on its strap of the given index, counted from 0 at the west, at the given height above
# the die's south edge. VSS starts on its third strap and 25 um higher, which staggers
# the rails by 18.75 um across and 25 um along. A bump feeds its strap at points spread
# evenly across its pad, at both edges and the center for three points.
set grid_bump_pitch 50.0
set grid_bump_pad 16.0
set grid_bump_points 3
set grid_bump_vdd_strap 0
set grid_bump_vdd_row 15.0
set grid_bump_vss_strap 2
set grid_bump_vss_row 40.0

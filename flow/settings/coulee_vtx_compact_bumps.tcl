# Engine bump array of the compact derivative

source [file join [file dirname [info script]] coulee_vtx_bumps.tcl]

# Center the VDD bumps
# Counted from the west edge as on the released die, the eight VDD columns ended 46 um short
# of the narrower die's east edge, and the static drop reached 2.39% at the collector's
# SRAMs. Two straps east, the VDD columns (34.3 to 384.3 um) and the VSS columns
# (28.1 to 378.1 um) both stand centered, with the rails 6.25 um apart across and 25 um
# along, still more than a pad apart.
set grid_bump_vdd_strap 2

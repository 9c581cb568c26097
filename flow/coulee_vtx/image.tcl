# Picture of the top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the layout without the supply mesh
# The M8 and M9 straps would otherwise cover the cells and channels. A placed top is drawn
# over its cell density, a routed one with its wires.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_DENSITY)] && $::env(IMAGE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"

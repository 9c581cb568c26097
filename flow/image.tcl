# Picture of a placed or routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(SETTINGS)

# Draw the layout
# A placed level can be drawn over its cell density, a routed one shows its wires.
set options {}
if {!$image_supply_nets} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(IMAGE_DENSITY)] && $::env(IMAGE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"

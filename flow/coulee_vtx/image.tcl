# Picture of the placed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the layout without the supply mesh, over the cell density
# The M8 and M9 straps would otherwise cover the cells and channels.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"

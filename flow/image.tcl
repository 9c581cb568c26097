# Picture of a placed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the layout
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"

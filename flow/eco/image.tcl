# Picture of the ECO's cells on the changed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the cells that the ECO added
# The patch's gates, buffers and repair cells carry the eco_ and repair prefixes, the flops
# and clock gates the names of the patched RTL.
set patterns [split $::env(ECO_CELLS)]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
}
puts "image: [llength $xs] cells of the ECO"
foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}

# Center the picture on the median cell
# A few cells, such as the copy of trk_tvalid beside its pin, lie far from the register block.
set middle [expr {[llength $xs] / 2}]
set center_x [expr {[lindex [lsort -integer $xs] $middle] / double($dbu)}]
set center_y [expr {[lindex [lsort -integer $ys] $middle] / double($dbu)}]
set half [expr {$::env(IMAGE_SPAN) / 2.0}]
set region [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] \
  [expr {$center_y + $half}]]

# Draw the region around them
save_image -area $region -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"

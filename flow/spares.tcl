# Spare cell insertion

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the nets that spare flops join
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on port $name" }
  return [$bterm getNet]
}
set clock_net [port_net $block $spare_clock]
set scan_enable_net [port_net $block $spare_scan_enable]

# Measure one group
# The tie cell stands first, then the cells in the order of the settings.
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "spares: no master $spare_tie" }
set members [list [list $tie_master tie]]
foreach {cell kind} $spare_cells {
  set master [$db findMaster $cell$spare_flavor]
  if {$master eq "NULL"} { error "spares: no master $cell$spare_flavor" }
  lappend members [list $master $kind]
}
set group_width 0
foreach member $members {
  incr group_width [[lindex $member 0] getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts [format "spares: %d cells a group, %.3f um wide" [llength $members] [expr {double($group_width) / $dbu}]]

# Collect the occupied stretches of each row
# Taps, end caps and cells placed by the floorplan block a stretch. Groups join the list as
# they are placed.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_key {row} {
  return "[lindex $row 0],[lindex $row 2]"
}
array set occupied {}
foreach row $rows {
  set occupied([row_key $row]) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    lappend occupied([row_key $row]) [list [$box xMin] [$box xMax]]
  }
}

# Find the free stretch nearest to a point
# Returns the row and the x of the group's lower-left corner, or an empty list.
proc nearest_stretch {cx cy} {
  global rows occupied group_width site_width
  set best {}
  set best_distance 1e30
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    set dy [expr {abs(($y0 + $y1) / 2.0 - $cy)}]
    if {$dy >= $best_distance} continue
    set from $x0
    set gaps {}
    foreach stretch [lsort -integer -index 0 $occupied([row_key $row])] {
      lassign $stretch s0 s1
      if {$s0 > $from} { lappend gaps [list $from $s0] }
      set from [expr {max($from, $s1)}]
    }
    if {$from < $x1} { lappend gaps [list $from $x1] }
    foreach gap $gaps {
      lassign $gap g0 g1
      set first [expr {$x0 + int(ceil(double($g0 - $x0) / $site_width)) * $site_width}]
      set last [expr {$x0 + int(floor(double($g1 - $group_width - $x0) / $site_width)) * $site_width}]
      if {$last < $first} continue
      set want [expr {$x0 + round(($cx - $group_width / 2.0 - $x0) / $site_width) * $site_width}]
      set x [expr {min(max($want, $first), $last)}]
      set distance [expr {hypot($x + $group_width / 2.0 - $cx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $x]
      }
    }
  }
  return $best
}

# Place the groups on the grid
# A point that falls on a macro takes the nearest free stretch, and a group that would
# stand within half a grid step of another is left out.
lassign $spare_grid columns grid_rows
set core [$block getCoreArea]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set least [expr {min($step_x, $step_y) / 2.0}]
set manifest [open $stage_dir/reports/spares.rpt w]
puts $manifest "group name master x_um y_um orientation"
set centres {}
set group 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set cx [expr {[$core xMin] + ($i + 0.5) * $step_x}]
    set cy [expr {[$core yMin] + ($j + 0.5) * $step_y}]
    set found [nearest_stretch $cx $cy]
    if {![llength $found]} {
      puts [format "spares: no free stretch near %.1f %.1f um" [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      continue
    }
    lassign $found row x
    lassign $row y0 y1 x0 x1 orientation
    set gx [expr {$x + $group_width / 2.0}]
    set gy [expr {($y0 + $y1) / 2.0}]
    set crowded 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $gx, [lindex $centre 1] - $gy) < $least} { set crowded 1 }
    }
    if {$crowded} {
      puts [format "spares: point %.1f %.1f um left out, its stretch is taken" [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      continue
    }
    lappend centres [list $gx $gy]
    lappend occupied([row_key $row]) [list $x [expr {$x + $group_width}]]

    # Create the group's cells and tie their inputs low
    set prefix [format "spare_g%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach member $members {
      lassign $member master kind
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orientation
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {$kind eq "tie"} {
          if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $low }
        } elseif {[$mterm getIoType] ne "INPUT" || $pin eq "SI"} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable_net
        } else {
          $iterm connect $low
        }
      }
      if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
      puts $manifest [format "%d %s %s %.3f %.3f %s" $group [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}] $orientation]
      incr x [$master getWidth]
    }
    $low setDoNotTouch 1
    puts [format "spares: group %d at %.2f %.2f um" $group [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
    incr group
  }
}
close $manifest
if {$group == 0} { error "spares: no group placed" }
puts [format "spares: %d groups, %d cells" $group [expr {$group * [llength $members]}]]

# Connect the supplies of the spares
global_connect

report_cells spares $stage_dir/reports/spares.cells.rpt
write_db $stage_dir/spares.odb
write_def $stage_dir/spares.def

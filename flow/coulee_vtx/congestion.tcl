# Spine routability check

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Route once on the signal layers
set_routing_layers -signal $floorplan_routing_layers -clock $floorplan_clock_layers
global_route -verbose -allow_congestion -congestion_report_file $stage_dir/reports/congestion.markers
set guide_file $stage_dir/reports/place.guide
write_guides $guide_file

# Find the spines between facing tile pin edges
# A spine is the gap between two tiles of one column whose pins face each other.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan_tile_master} { lappend tiles $inst }
}
set spines {}
foreach upper $tiles {
  foreach lower $tiles {
    set a [$upper getBBox]
    set b [$lower getBBox]
    if {[$a xMin] != [$b xMin] || [$a yMin] <= [$b yMax]} continue
    set gap [expr {[$a yMin] - [$b yMax]}]
    if {$gap > 12.5 * $dbu || [$upper getOrient] eq [$lower getOrient]} continue
    set pin [[$upper findITerm clk] getBBox]
    if {[$pin yCenter] - [$a yMin] > [$a yMax] - [$pin yCenter]} continue
    lappend spines [list [$a xMin] [$a xMax] [$b yMax] [$a yMin]]
  }
}
puts "congestion: [llength $spines] spine segments"

# Count the nets that cross the middle of each spine segment, by layer
# A guide that spans the middle of the segment, inside its height, carries a wire through it.
proc guide_boxes {file} {
  set boxes {}
  set stream [open $file]
  set net ""
  while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 5} {
      lappend boxes [list $net {*}$words]
    } elseif {[llength $words] == 1 && $line ni {( )}} {
      set net $line
    }
  }
  close $stream
  return $boxes
}
set boxes [guide_boxes $guide_file]
set report [open $stage_dir/reports/congestion.rpt w]
puts $report "spine_x spine_y layer tracks nets share"
foreach layer_name $congestion_layers {
  set layer [$tech findLayer $layer_name]
  if {[$layer getDirection] ne "HORIZONTAL"} continue
  set grid [$block findTrackGrid $layer]
  set ys [$grid getGridY]
  foreach spine $spines {
    lassign $spine x0 x1 y0 y1
    set middle [expr {($x0 + $x1) / 2}]
    set tracks 0
    foreach y $ys { if {$y > $y0 && $y < $y1} { incr tracks } }
    set nets [dict create]
    foreach box $boxes {
      lassign $box net bx0 by0 bx1 by1 name
      if {$name ne $layer_name || $bx0 > $middle || $bx1 < $middle || $by1 <= $y0 || $by0 >= $y1} continue
      dict set nets $net 1
    }
    set count [dict size $nets]
    set line [format "%.1f %.1f %s %d %d %.2f" [expr {double($middle) / $dbu}] [expr {double($y0 + $y1) / 2 / $dbu}] \
      $layer_name $tracks $count [expr {$tracks ? double($count) / $tracks : 0}]]
    puts $report $line
    puts "congestion: $line"
  }
}
close $report

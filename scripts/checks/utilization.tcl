# Cell area and core area of a placed level

source [file join [file dirname [info script]] load_level.tcl]

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: no block in $database"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sum the area of each master
set areas [dict create]
set counts [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set key "[$master getName] [string map {" " _} [$master getType]]"
  dict incr counts $key
  dict set areas $key [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} { incr unplaced }
}

# Write the areas
set report [open $::env(CHECK_REPORT) w]
puts $report [format "core_area_um2 %.4f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
puts $report "unplaced_cells $unplaced"
dict for {key count} $counts {
  puts $report [format "master %s %d %.6f" $key $count [dict get $areas $key]]
}
close $report
puts "utilization: [dict size $counts] masters written to $::env(CHECK_REPORT)"

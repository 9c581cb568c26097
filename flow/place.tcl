# Placement and scan stitching

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stitch.tcl
read_db $::env(PLACE_INPUT)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once for the scan order
global_placement -density $place_density -random_seed $place_seed -skip_io

# Collect the scan flops
set elements {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend elements [dict create name [$inst getName] x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] \
    clock [clock_root [$inst findITerm CLK]] in [$inst findITerm SI] out [$inst findITerm QN] length 1]
}
puts "scan: [llength $elements] elements to stitch"

# Split each clock's elements into strips of equal length
# Chains never mix clocks, so each clock port has its own chains, and no lockup latch is needed.
set chains {}
dict for {clock indexes} $scan_ports_by_clock {
  set count [llength $indexes]
  set keyed [lmap element $elements {
    if {[dict get $element clock] ne $clock} continue
    list [dict get $element x] $element
  }]
  set members [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  if {![llength $members]} { error "scan: no flop on clock $clock" }
  set total 0
  foreach element $members { incr total [dict get $element length] }
  set share [expr {double($total) / $count}]
  set strip_orders {}
  set sum 0
  array unset members_of
  foreach element $members {
    lappend members_of([expr {min($count - 1, int($sum / $share))}]) $element
    incr sum [dict get $element length]
  }
  set strips [lmap index [lsort -integer [array names members_of]] { set members_of($index) }]

  # Order each strip up its west half and down its east half, row band by row band
  foreach strip $strips {
    set xs [lsort -real [lmap element $strip { dict get $element x }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach element $strip {
      set band [expr {int([dict get $element y] / $scan_band)}]
      set x [dict get $element x]
      set along [expr {$band % 2 ? 10000.0 - $x : $x}]
      if {$x < $middle} {
        lappend keyed [list [expr {$band * 10000.0 + $along}] $element]
      } else {
        lappend keyed [list [expr {2e9 - $band * 10000.0 - $along}] $element]
      }
    }
    set ordered [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    lappend strip_orders [keep_sync_off_end $ordered $scan_sync_first]
  }

  # Give the clock's scan ports to its strips in pin order, west first
  set pins [lmap index $indexes {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} { error "scan: no scan port pair $index" }
    list $index [[$port getBBox] xMin]
  }]
  foreach pin [lsort -integer -index 1 $pins] ordered $strip_orders {
    lappend chains [list [lindex $pin 0] $clock $ordered]
  }
}

# Stitch the chains to the scan ports
set report [open $stage_dir/reports/scan_chains.rpt w]
puts $report "chain clock elements length first last"
foreach chain $chains {
  lassign $chain k clock ordered
  stitch_chain $block $k $clock $ordered $scan_out_buffer $report
}
close $report

# Remove drivers left without loads
remove_unloaded_drivers $block

# Buffer inputs that reach logic
# The clock and the test enables are left to the tree and to repair.
buffer_logic_inputs $block $place_unbuffered_inputs $place_input_buffer

# Place with timing
global_placement -density $place_density -random_seed $place_seed -timing_driven -skip_initial_place

# Buffer heavy nets and the test enables
estimate_parasitics -placement
repair_limits $::env(SDC_FUNC) $repair_test_ports $repair_slew_margin
detailed_placement
check_placement -verbose

# Connect the supplies of new cells
global_connect

report_cells place $stage_dir/reports/place.cells.rpt
write_db $stage_dir/place.odb
write_def $stage_dir/place.def

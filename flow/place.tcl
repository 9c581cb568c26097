# Placement and scan stitching

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once for the scan order
global_placement -density $place_density -random_seed $place_seed -skip_io

# Find each scan element's clock port
# The walk goes back through buffers, inverters and clock gates to the port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]__[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Collect scan elements
# A flop counts as one element. A hardened block counts as one element for each of its
# chains, at the pin of that chain, with the length that the block's own stitching reported.
set elements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lassign [$inst getLocation] x y
    lappend elements [dict create name [$inst getName] x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] \
      clock [clock_root [$inst findITerm CLK]] in [$inst findITerm SI] out [$inst findITerm QN] length 1]
  } elseif {[$master isBlock] && [dict exists $scan_blocks $name]} {
    set report [open [dict get $scan_blocks $name report]]
    gets $report
    while {[gets $report line] >= 0} {
      lassign $line k clock count length
      set in [$inst findITerm "scan_in\[$k\]"]
      lassign [$in getAvgXY] found x y
      lappend elements [dict create name "[$inst getName]/chain$k" x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] \
        clock [clock_root [$inst findITerm clk]] in $in out [$inst findITerm "scan_out\[$k\]"] length $length]
    }
    close $report
  }
}
puts "scan: [llength $elements] elements to stitch"

# Split each clock's elements into strips of equal length
# Chains never mix clocks, so each clock port has its own chains, and no lockup latch is needed.
proc is_sync_first {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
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

    # Keep a synchronizer's first stage off the chain's end
    set last [expr {[llength $ordered] - 1}]
    for {set k $last} {$k > 0 && [is_sync_first [dict get [lindex $ordered $k] name] $scan_sync_first]} {incr k -1} {}
    if {$k != $last} {
      set tail [lindex $ordered $k]
      set ordered [concat [lreplace $ordered $k $k] [list $tail]]
    }
    lappend strip_orders $ordered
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
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open $stage_dir/reports/scan_chains.rpt w]
puts $report "chain clock elements length first last"
foreach chain $chains {
  lassign $chain k clock ordered
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    [$block findBTerm "scan_in\[$k\]"] connect $net
  }
  set length 0
  foreach element $ordered {
    set in [dict get $element in]
    if {[$in getNet] ne "NULL"} { $in disconnect }
    $in connect $net
    set net [output_net $block [dict get $element out]]
    incr length [dict get $element length]
  }

  # Drive the scan output through a buffer of its own
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { $term disconnect }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set pin [[$block findBTerm "scan_out\[$k\]"] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%d %s %d %d %s %s" $k $clock [llength $ordered] $length \
    [dict get [lindex $ordered 0] name] [dict get [lindex $ordered end] name]]
  puts "scan: chain $k on $clock, [llength $ordered] elements, $length flops"
}
close $report

# Remove drivers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} continue
    set loads 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set net [$term getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Buffer inputs that reach logic
# An input that drives more than the D and SI pins of flops gets a buffer of its own. The
# buffer is held by dont_touch, because setup repair removes it otherwise. The clock and
# the test enables are left to the tree and to repair.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $place_unbuffered_inputs} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match SDFH* [$master getName]] || [[$iterm getMTerm] getName] ni {D SI}} { set logic 1 }
  }
  if {!$logic} continue
  set port_name [string map {[ _ ] _} $name]
  set buffer [insert_buffer -net [get_nets $name] -buffer_cell $place_input_buffer -buffer_name ${port_name}_buffer \
    -net_name ${port_name}_buffered]
  set_dont_touch $buffer
  puts "place: input $name buffered"
}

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

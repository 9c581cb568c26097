# Engine top placement and scan stitching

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

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Read the tile's chain length
set tile_chain_length 0
set report [open $::env(TILE_SCAN_REPORT)]
gets $report
while {[gets $report line] >= 0} {
  set tile_chain_length [expr {max($tile_chain_length, [lindex $line 3])}]
}
close $report
if {$tile_chain_length == 0} { error "scan: no chain length in $::env(TILE_SCAN_REPORT)" }

# Collect scan elements
# A tile is one element, its four chains joined in order inside the element.
set flops [dict create $scan_core_clock {} $scan_register_clock {}]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lassign [pin_location [$inst findITerm SI]] x y
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} { error "scan: flop [$inst getName] on clock '$clock'" }
    dict lappend flops $clock [dict create name [$inst getName] x $x y $y in [$inst findITerm SI] \
      out [$inst findITerm QN] length 1]
  } elseif {[$master getName] eq $floorplan_tile_master} {
    if {![regexp $floorplan_tile_pattern [string map [list "\\" ""] [$inst getName]] -> index]} {
      error "scan: tile [$inst getName] has no index"
    }
    set clock [clock_root [$inst findITerm clk]]
    if {$clock ne $scan_core_clock} { error "scan: tile $index on clock '$clock'" }
    for {set k 0} {$k < $scan_tile_chains - 1} {incr k} {
      set from [$inst findITerm "scan_out\[$k\]"]
      set to [$inst findITerm "scan_in\[[expr {$k + 1}]\]"]
      if {[$to getNet] ne "NULL"} { $to disconnect }
      $to connect [output_net $block $from]
    }
    set in [$inst findITerm "scan_in\[0\]"]
    lassign [pin_location $in] x y
    dict set tiles $index [dict create name [$inst getName] x $x y $y in $in \
      out [$inst findITerm "scan_out\[[expr {$scan_tile_chains - 1}]\]"] length [expr {$scan_tile_chains * $tile_chain_length}]]
  }
}
set core_flops [dict get $flops $scan_core_clock]
set register_flops [dict get $flops $scan_register_clock]
puts "scan: [dict size $tiles] tiles of $tile_chain_length x $scan_tile_chains, [llength $core_flops] core flops,\
  [llength $register_flops] $scan_register_clock flops"

# Give each tile chain the core flops nearest its tile
# The share evens out the nine core chains, so a tile chain with its share is as long as
# chain 8 when the core flops allow it.
set tile_count [dict size $tiles]
set tile_length [expr {$scan_tile_chains * $tile_chain_length}]
set share [expr {max(0, int(([llength $core_flops] - $tile_length) / double($tile_count + 1)))}]
set free $core_flops
set chains [dict create]
dict for {index tile} [lsort -stride 2 -integer -index 0 $tiles] {
  set tx [dict get $tile x]
  set ty [dict get $tile y]
  set keyed [lmap element $free {
    list [expr {hypot([dict get $element x] - $tx, [dict get $element y] - $ty)}] $element
  }]
  set keyed [lsort -real -index 0 $keyed]
  dict set chains $index [list $scan_core_clock [lmap pair [lrange $keyed 0 [expr {$share - 1}]] { lindex $pair 1 }] $tile]
  set free [lmap pair [lrange $keyed $share end] { lindex $pair 1 }]
}
dict set chains [expr {$scan_core_chains - 1}] [list $scan_core_clock $free {}]
dict set chains $scan_register_chain [list $scan_register_clock $register_flops {}]

# Order a chain by nearest neighbours, backwards from its scan output pin
# In functional mode every hop to a scan input is timed like any other path, so each hop
# must stay short. Flops are kept in square buckets to find the nearest quickly.
proc nearest_order {elements x y size} {
  set buckets [dict create]
  set k 0
  foreach element $elements {
    set key [list [expr {int([dict get $element x] / $size)}] [expr {int([dict get $element y] / $size)}]]
    dict lappend buckets $key $k
    incr k
  }
  set order {}
  set left [llength $elements]
  while {$left > 0} {
    set i0 [expr {int($x / $size)}]
    set j0 [expr {int($y / $size)}]
    set best -1
    set best_distance 1e30
    set last_ring 1000000
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
      for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
        for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
          if {max(abs($i - $i0), abs($j - $j0)) != $ring || ![dict exists $buckets [list $i $j]]} continue
          foreach index [dict get $buckets [list $i $j]] {
            set element [lindex $elements $index]
            set distance [expr {hypot([dict get $element x] - $x, [dict get $element y] - $y)}]
            if {$distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
          }
        }
      }
      if {$best >= 0 && $last_ring > $ring + 1} { set last_ring [expr {$ring + 1}] }
    }
    set element [lindex $elements $best]
    set key [list [expr {int([dict get $element x] / $size)}] [expr {int([dict get $element y] / $size)}]]
    set rest [lsearch -all -inline -not -exact [dict get $buckets $key] $best]
    if {[llength $rest]} { dict set buckets $key $rest } else { dict unset buckets $key }
    lappend order $element
    set x [dict get $element x]
    set y [dict get $element y]
    incr left -1
  }
  return [lreverse $order]
}

proc is_sync_first {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Stitch each chain from its scan input to its scan output
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open $stage_dir/reports/scan_chains.rpt w]
puts $report "chain clock elements length first last"
dict for {k chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain clock members tile
  set pin [[$block findBTerm "scan_out\[$k\]"] getBBox]
  set ordered [nearest_order $members [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}] \
    $scan_bucket]

  # Put the tile in the middle of its share
  # The tile's timing view keeps a setup check on its scan input and an arc to its scan
  # output in functional mode, so a flop, not the tile, must face each scan pin.
  if {$tile ne ""} {
    set half [expr {[llength $ordered] / 2}]
    set ordered [concat [lrange $ordered 0 [expr {$half - 1}]] [list $tile] [lrange $ordered $half end]]
  }

  # Keep a synchronizer's first stage off the chain's end
  set last [expr {[llength $ordered] - 1}]
  for {set j $last} {$j > 0 && [is_sync_first [dict get [lindex $ordered $j] name] $scan_sync_first]} {incr j -1} {}
  if {$j != $last} {
    set tail [lindex $ordered $j]
    set ordered [concat [lreplace $ordered $j $j] [list $tail]]
  }

  set port_in [$block findBTerm "scan_in\[$k\]"]
  set port_out [$block findBTerm "scan_out\[$k\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan: no scan port pair $k" }
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    $port_in connect $net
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
  set port_net [$port_out getNet]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { $term disconnect }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set pin [$port_out getBBox]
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
# An input that drives more than the D and SI pins of flops gets a buffer of its own, held
# by dont_touch so that setup repair keeps it. The clocks and the test enables are left to
# the tree and to repair.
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
repair_design -case_ports
detailed_placement
check_placement -verbose

# Connect the supplies of the cells added since the power grid
global_connect

write_db $stage_dir/place.odb
write_def $stage_dir/place.def

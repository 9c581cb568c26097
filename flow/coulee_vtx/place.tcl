# Engine top placement and scan stitching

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

# Stitch each chain from its scan input to its scan output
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

  stitch_chain $block $k $clock [keep_sync_off_end $ordered $scan_sync_first] $scan_out_buffer $report
}
close $report

# Remove drivers left without loads
remove_unloaded_drivers $block

# Buffer inputs that reach logic
# The clocks and the test enables are left to the tree and to repair.
buffer_logic_inputs $block $place_unbuffered_inputs $place_input_buffer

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

# Functional ECO on the released top

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stitch.tcl
source $::env(ECO_SETTINGS)
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
tool_hook estimates
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/reports/eco.patch.rpt w]

# Time the released clock tree on its extracted wires
# The leaf arrivals choose where new flops and gates join the tree.
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Open the released routes for incremental routing
set_routing_layers -signal $floorplan_routing_layers -clock $floorplan_clock_layers
set_global_routing_layer_adjustment $floorplan_routing_layers $route_layer_adjustment
remove_fillers
global_route -start_incremental

# Lock every released cell
# Only the patch's cells may move in legalization. Each cell gets its own status back afterwards.
set released_status [dict create]
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
puts "eco: [dict size $released_status] released cells locked"

# Patch commands
# Each command names nets and cells as the database does, and every name must exist.
set new_insts {}
set new_nets {}
set touched_nets [dict create]
set removed 0
set rewired 0
set clock_of [dict create]

# Escape the brackets of a name that are not a bus index
# The database keeps a register's name as u_block.count\[3\]$_DFF_P_, while a port
# net keeps its bus index plain. Lookups try the name as given, then escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_connect {inst pin net_name} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $term disconnect
  }
  set net [eco_find_net $net_name]
  $term connect $net
  dict set ::touched_nets $net_name 1
}

proc eco_net {name} {
  set name [db_name $name]
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  lappend ::new_nets [odb::dbNet_create $::block $name]
}

proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no cell $master" }
  set name [db_name $name]
  if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  lappend ::new_insts $inst
  return $inst
}

proc eco_flop {name master pins clock} {
  set inst [eco_cell $name $master $pins]
  dict set ::clock_of [$inst getName] $clock
}

proc eco_gate {name master pins clock} {
  set inst [eco_cell $name $master $pins]
  dict set ::clock_of [$inst getName] $clock
}

proc eco_rewire {name pin net} {
  eco_connect [eco_find_inst $name] $pin $net
  incr ::rewired
}

proc eco_remove {name} {
  set inst [eco_find_inst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] 1 }
  }
  dict unset ::released_status [$inst getName]
  odb::dbInst_destroy $inst
  incr ::removed
}

# Apply the patch
source $::env(ECO_PATCH)
set line [format "eco: patch adds %d cells and %d nets, rewires %d pins, removes %d cells" \
  [llength $new_insts] [llength $new_nets] $rewired $removed]
puts $line
puts $report $line

# Move the patch's loads on released nets behind buffers of their own
# Repair may not touch released nets, so a released net that gains many loads, or that
# feeds a new flop's data input straight, could keep a slew or hold miss. Its new loads
# go onto a new net, driven by a buffer on the released one, which repair can then size,
# split or delay.
set is_new_net [dict create]
foreach net $new_nets {
  dict set is_new_net $net 1
}
set new_loads [dict create]
set must_isolate [dict create]
foreach inst $new_insts {
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [dict exists $is_new_net $net] || ![$term isInputSignal]} continue
    if {[$term getSigType] in {POWER GROUND CLOCK} || [[$term getMTerm] getName] in {CLK SE SI}} continue
    dict lappend new_loads $net $term
    if {$flop && [[$term getMTerm] getName] eq "D"} { dict set must_isolate $net 1 }
  }
}
set isolated 0
set buffer_master [$db findMaster $eco_isolation_buffer]
dict for {net terms} $new_loads {
  if {[llength $terms] <= $eco_shared_load_limit && ![dict exists $must_isolate $net]} continue
  set name "eco_isolation_$isolated"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set isolated_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $isolated_net
  foreach term $terms {
    $term disconnect
    $term connect $isolated_net
  }
  lappend new_insts $buffer
  lappend new_nets $isolated_net
  dict set touched_nets [$net getName] 1
  incr isolated
  puts $report [format "isolation: %d new loads of %s behind %s" [llength $terms] [$net getName] $name]
}
puts "eco: $isolated released nets give their new loads to a buffer"

# Drop nets that the removals left without pins
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# Place each new cell at the mean of the pins that it connects to
# Released cells and ports hold their places, and new cells follow each other over rounds.
proc inst_point {inst} {
  if {![$inst isPlaced] && ![dict exists $::eco_place $inst]} { return {} }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set eco_place [dict create]
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 64} continue
      set points {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { lappend points [inst_point [$other getInst]] }
      }
      foreach other [$net getBTerms] {
        lappend points [bterm_point $other]
      }
      foreach point $points {
        if {$point eq {}} continue
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count == 0} continue
    set x [expr {int($sum_x / $count)}]
    set y [expr {int($sum_y / $count)}]
    dict set eco_place $inst [list $x $y]
    $inst setLocation $x $y
  }
}
foreach inst $new_insts {
  if {![dict exists $eco_place $inst]} { error "eco: [$inst getName] connects to nothing placed" }
  $inst setPlacementStatus PLACED
}

# Legalize the new cells among the locked ones
detailed_placement -max_displacement $eco_place_displacement
check_placement -verbose

# Attach new flops and gates to the nearest register leaf of their clock
# A leaf qualifies when every sink on it is a flop or a clock gate, not a root gate or a macro.
set leaves {}
set arrivals [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> clock]} continue
  set driver ""
  set sinks 0
  set gates 0
  set register_leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst]; continue }
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [regexp $floorplan_root_gate_pattern [[$term getInst] getName]]} { set register_leaf 0 }
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} { set register_leaf 0 }
    if {[string match ICG* [$master getName]]} { incr gates }
    incr sinks
  }
  if {!$register_leaf || $driver eq ""} continue
  set box [$driver getBBox]
  set arrival [get_property [get_pins [plain_name $driver]/Y] arrival_max_rise]
  set kind [expr {2 * $gates > $sinks ? "gate" : "flop"}]
  lappend leaves [dict create net $net clock $clock kind $kind x [$box xCenter] y [$box yCenter] sinks $sinks \
    arrival $arrival]
  dict lappend arrivals "$clock $kind" $arrival
}
puts "eco: [llength $leaves] register leaves"

# Aim at the median arrival of the leaves of each clock that clock the same kind of sink
# The tree brings leaves that feed clock gates in earlier than those that feed flops, by
# the gates' delay. A leaf close by but late in the tree would add its lateness to the
# skew, so the choice weighs the distance against the distance from that median.
set target [dict create]
dict for {key values} $arrivals {
  set sorted [lsort -real $values]
  dict set target $key [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts $report [format "clock: %s leaves arrive at %.1f to %.1f ps, median %.1f ps" $key \
    [lindex $sorted 0] [lindex $sorted end] [dict get $target $key]]
}

set attached 0
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $clock_of $name]} continue
  set clock [dict get $clock_of $name]
  set pin CLK
  if {[regexp {^net:(.+)$} $clock -> net_name]} {
    eco_connect $inst $pin $net_name
    continue
  }
  if {![regexp {^root:(.+)$} $clock -> root]} { error "eco: clock $clock of $name not understood" }
  set box [$inst getBBox]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "flop"}]
  set key "$root $kind"
  if {![dict exists $target $key]} { error "eco: no leaf of $root clocks a $kind" }
  set best -1
  set best_score 1e30
  set best_distance 0
  for {set k 0} {$k < [llength $leaves]} {incr k} {
    set leaf [lindex $leaves $k]
    if {[dict get $leaf clock] ne $root || [dict get $leaf sinks] >= $eco_leaf_fanout_limit} continue
    if {[dict get $leaf kind] ne $kind} continue
    set distance [expr {abs([dict get $leaf x] - [$box xCenter]) + abs([dict get $leaf y] - [$box yCenter])}]
    set lateness [expr {abs([dict get $leaf arrival] - [dict get $target $key])}]
    set score [expr {$lateness + $eco_leaf_ps_per_um * double($distance) / $dbu}]
    if {$distance > $eco_leaf_radius * $dbu} { set score [expr {$score + 1e6}] }
    if {$score < $best_score} {
      set best $k
      set best_score $score
      set best_distance $distance
    }
  }
  if {$best < 0} { error "eco: no register leaf of $root for $name" }
  set leaf [lindex $leaves $best]
  eco_connect $inst $pin [[dict get $leaf net] getName]
  dict set leaf sinks [expr {[dict get $leaf sinks] + 1}]
  lset leaves $best $leaf
  [$block findNet [[dict get $leaf net] getName]] setSigType CLOCK
  incr attached
  puts $report [format "clock: %s on %s, %.1f um from its driver, which the clock reaches at %.1f ps" $name \
    [[dict get $leaf net] getName] [expr {double($best_distance) / $dbu}] [dict get $leaf arrival]]
}
puts "eco: $attached cells attached to register leaves"

# Stitch the new flops into the nearest core chain
# The anchor is the released scan flop nearest the new flops' mean that drives the next
# element's scan input. The new flops go between the two in a nearest-neighbour order.
# Synchronizer stages are never anchors, because their outputs may feed nothing but the
# next stage.
set flops {}
foreach inst $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] > 0} {
  set mean_x 0.0
  set mean_y 0.0
  foreach inst $flops {
    set box [$inst getBBox]
    set mean_x [expr {$mean_x + [$box xCenter]}]
    set mean_y [expr {$mean_y + [$box yCenter]}]
  }
  set mean_x [expr {$mean_x / [llength $flops]}]
  set mean_y [expr {$mean_y / [llength $flops]}]
  set anchor ""
  set next_in ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $released_status [$inst getName]] == 0} continue
    if {[string match $eco_scan_exclude [$inst getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $scan_core_clock} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $mean_x) + abs([$box yCenter] - $mean_y)}]
    if {$distance >= $best_distance} continue
    set out_net [[$inst findITerm QN] getNet]
    if {$out_net eq "NULL"} continue
    set successor ""
    foreach term [$out_net getITerms] {
      if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
        set successor $term
      }
    }
    if {$successor eq ""} continue
    set anchor $inst
    set next_in $successor
    set best_distance $distance
  }
  if {$anchor eq ""} { error "eco: no chain element of $scan_core_clock to stitch into" }

  # Order the new flops from the anchor
  set ordered {}
  set left $flops
  set here [$anchor getBBox]
  set here_x [$here xCenter]
  set here_y [$here yCenter]
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    for {set k 0} {$k < [llength $left]} {incr k} {
      set box [[lindex $left $k] getBBox]
      set distance [expr {abs([$box xCenter] - $here_x) + abs([$box yCenter] - $here_y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set left [lreplace $left $best $best]
    set box [$inst getBBox]
    set here_x [$box xCenter]
    set here_y [$box yCenter]
  }

  # Splice them in, with the anchor's scan enable
  # The anchor drives the first new flop through a buffer, so that hold repair, which may
  # not touch the anchor's released net, can delay that scan path. The new flops take the
  # scan enable through a buffer of their own, which repair then splits for slew.
  set box [$anchor getBBox]
  set enable_buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] eco_scan_enable]
  set enable_net [odb::dbNet_create $block eco_scan_enable_net]
  [$enable_buffer findITerm A] connect [[$anchor findITerm SE] getNet]
  [$enable_buffer findITerm Y] connect $enable_net
  $enable_buffer setLocation [$box xMin] [$box yMin]
  $enable_buffer setPlacementStatus PLACED
  lappend new_insts $enable_buffer
  lappend new_nets $enable_net
  dict set touched_nets [[[$anchor findITerm SE] getNet] getName] 1
  set scan_enable [$enable_net getName]
  set splice [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] eco_scan_splice]
  set previous [odb::dbNet_create $block eco_scan_splice_net]
  [$splice findITerm A] connect [[$anchor findITerm QN] getNet]
  [$splice findITerm Y] connect $previous
  $splice setLocation [$box xMin] [$box yMin]
  $splice setPlacementStatus PLACED
  lappend new_insts $splice
  lappend new_nets $previous
  dict set touched_nets [[[$anchor findITerm QN] getNet] getName] 1
  foreach inst $ordered {
    eco_connect $inst SE $scan_enable
    eco_connect $inst SI [$previous getName]
    set previous [output_net $block [$inst findITerm QN]]
    dict set touched_nets [$previous getName] 1
  }
  eco_connect [$next_in getInst] SI [$previous getName]
  set line [format "scan: %d flops between %s and %s" [llength $ordered] [$anchor getName] [[$next_in getInst] getName]]
  puts $line
  puts $report $line
}

# Hold the released logic
# Repair may size, buffer and move only what the patch brought in.
set held_insts [dict create]
set held_nets [dict create]
set is_new [dict create]
foreach object [concat $new_insts $new_nets] {
  dict set is_new $object 1
}
foreach inst [$block getInsts] {
  dict set held_insts $inst [$inst isDoNotTouch]
  $inst setDoNotTouch [expr {![dict exists $is_new $inst]}]
}
foreach net [$block getNets] {
  dict set held_nets $net [$net isDoNotTouch]
  $net setDoNotTouch [expr {![dict exists $is_new $net]}]
}

# Time the patch on placement estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_slack eco.placed $stage_dir/reports/eco.placed.slack.rpt

# Repair the new nets' slew and load, and setup of the new paths
repair_limits $::env(SDC_FUNC) $repair_test_ports $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $released_status [$inst getName]] && ![dict exists $is_new $inst]} {
    lappend repaired $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
    }
  }
}
puts "eco: repair added [llength $repaired] cells"
puts $report "eco: repair added [llength $repaired] cells"
detailed_placement -max_displacement $eco_place_displacement
check_placement -verbose
report_slack eco.repaired $stage_dir/reports/eco.repaired.slack.rpt

# Route the changed nets again from scratch
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted released nets removed for routing"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/eco.congestion.rpt
detailed_route -output_drc $stage_dir/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1

# Repair the new paths on the extracted routes
# Released cells and nets stay locked and untouched, so only new paths can change.
tool_hook routed_repair
set routed_repair {}
foreach inst [$block getInsts] {
  if {![dict exists $released_status [$inst getName]] && ![dict exists $is_new $inst] && [lsearch -exact $repaired $inst] < 0} {
    lappend routed_repair $inst
  }
}
puts "eco: repair on the routes added [llength $routed_repair] cells"
puts $report "eco: repair on the routes added [llength $routed_repair] cells"

# Give every released cell and net its status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_status $name]} { $inst setPlacementStatus [dict get $released_status $name] }
  $inst setDoNotTouch [expr {[dict exists $held_insts $inst] ? [dict get $held_insts $inst] : 0}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[dict exists $held_nets $net] ? [dict get $held_nets $net] : 0}]
}


# Check the routed antennas
set antennas [check_antennas -report_file $stage_dir/reports/eco.antenna.rpt]
puts "eco: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  error "eco: antenna violations after detailed routing, see $stage_dir/reports/eco.antenna.rpt"
}

close $report
report_cells eco $stage_dir/reports/eco.cells.rpt
write_db $stage_dir/eco.odb

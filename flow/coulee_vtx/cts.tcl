# Engine top clock tree and repair after it

source $::env(FLOW_DIR)/load.tcl
read_db $stage_dir/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
tool_hook estimates
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

# Swap the root clock gates to LVT
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $floorplan_root_gate_pattern [plain_name $inst]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} continue
  if {$flavor eq $cts_root_gate_flavor} continue
  set lvt [$db findMaster $stem$cts_root_gate_flavor]
  if {$lvt eq "NULL"} { error "cts: no master $stem$cts_root_gate_flavor for [plain_name $inst]" }
  $inst swapMaster $lvt
  incr swapped
}
puts "cts: $swapped root clock gates swapped to ${cts_root_gate_flavor}VT"

# Take the SRAM clock pins off the clock net
# Left on, the tree builder gives the SRAMs a tree of their own that arrives far ahead of
# the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_sram_masters} continue
  set pin [$inst findITerm $cts_sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "cts: SRAM [plain_name $inst] is not clocked by clk"
  }
  $pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins detached"

# Build the trees from the clock ports
# The tile's clock pin carries the tile's own tree in its timing view, so its root gate is
# reached earlier by that latency.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_sink_slew $cts_sink_slew -apply_ndr none

# Tell whether a clock net comes from the port through buffers and inverters alone
proc ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Collect the ungated leaf buffers of the register tree
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[string match SDF* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {![ungated $net clk]} continue
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lappend leaves [list $driver $x $y]
}
puts "cts: [llength $leaves] ungated leaf buffers of clk"
if {![llength $leaves]} { error "cts: no leaf buffer to hang the SRAM clock pins on" }

# Give each SRAM clock pin a leaf buffer of its own
# The buffer takes its input from the net that feeds the nearest leaf buffer, so the SRAM
# is clocked at the level of the registers around it. A plain leaf net would take on the
# 25 fF of the SRAM pin and its wire, and arrive late.
set sram_buffer [$db findMaster $cts_sram_buffer]
set k 0
foreach inst $srams {
  set pin [$inst findITerm $cts_sram_clock_pin]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$k"]
  set net [odb::dbNet_create $block "sram_clock_$k"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Stand the buffer just outside the SRAM edge that holds the clock pin
  set box [$inst getBBox]
  set gap [expr {round($floorplan_halo * $dbu) + [$sram_buffer getWidth]}]
  if {$px > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$sram_buffer getWidth]}]
  }
  $buffer setLocation $x [expr {min($py, [$box yMax] - [$sram_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: SRAM %s on %s, fed beside %s" [plain_name $inst] [$buffer getName] [$best getName]]
  incr k
}
detailed_placement
set_propagated_clock [all_clocks]

# Read the constraints again
# The port budgets count from the tree's mean arrival once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_clock_latency -scenes slow > $stage_dir/reports/cts.latency.rpt
report_clock_latency -scenes fast >> $stage_dir/reports/cts.latency.rpt
report_slack cts.tree $stage_dir/reports/cts.tree.slack.rpt

# Repair slew, setup at SS and hold at both corners
repair_limits $::env(SDC_FUNC) $repair_test_ports $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

# Connect the supplies of new cells
global_connect

estimate_parasitics -placement
report_slack cts $stage_dir/reports/cts.slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} > $stage_dir/reports/cts.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $stage_dir/reports/cts.paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 >> $stage_dir/reports/cts.paths.rpt
report_cells cts $stage_dir/reports/cts.cells.rpt
write_db $stage_dir/cts.odb

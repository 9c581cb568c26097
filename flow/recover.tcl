# Threshold voltage recovery

source $::env(FLOW_DIR)/load.tcl
read_db $stage_dir/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time the extracted routes
# The timer takes the extracted wires only from the SPEF file, and one reading serves both corners.
file mkdir $stage_dir/recover
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/recover/route.spef
read_spef $stage_dir/recover/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_slack closed $stage_dir/reports/recover.closed.slack.rpt
report_cells closed $stage_dir/reports/recover.closed.cells.rpt

# Set the floors of the recovery
# Slack that the routed design already lacks is not spent further.
set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $recover_setup_margin)}]
set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], $recover_hold_margin)}]
puts [format "recover: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]

proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc pin_slack {inst side} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    set slack [get_property [get_pins [$term getName]] slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return [sta::time_sta_ui $worst]
}

proc meets_floors {inst} {
  global setup_floor hold_floor
  if {[pin_slack $inst max] < $setup_floor || [pin_slack $inst min] < $hold_floor} { return 0 }
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} { return 0 }
  return [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor}]
}

# Collect the cells below RVT
# Clock buffers and clock gates stay at LVT or below, so only their SLVT ones are taken.
set data_cells {}
set clock_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem flavor]} continue
  if {[$inst isDoNotTouch]} continue
  if {[is_clock_cell $inst]} {
    if {$flavor eq "SL"} { lappend clock_cells [list $inst $stem] }
  } else {
    lappend data_cells [list [pin_slack $inst max] $inst $stem $flavor]
  }
}
puts "recover: [llength $data_cells] logic cells and [llength $clock_cells] clock cells to try"

# Move logic cells to RVT, or from SLVT to LVT
# Cells with the most setup slack go first. A swap stands only where the cell's pins and
# the whole design keep both floors.
set logic_swaps 0
foreach entry [lsort -real -decreasing -index 0 $data_cells] {
  lassign $entry slack inst stem flavor
  if {$slack < $setup_floor} break
  set original [[$inst getMaster] getName]
  set kept $original
  foreach target [expr {$flavor eq "SL" ? [list ${stem}R ${stem}L] : [list ${stem}R]}] {
    if {[[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [$inst getName] $target
    if {[meets_floors $inst]} {
      set kept $target
      break
    }
  }
  if {$kept ne [[$inst getMaster] getName]} {
    replace_cell [$inst getName] $kept
  }
  if {$kept ne $original} { incr logic_swaps }
}
puts "recover: $logic_swaps logic cells moved to a higher threshold"

# Move SLVT clock cells to LVT
set clock_swaps 0
foreach entry $clock_cells {
  lassign $entry inst stem
  set original [[$inst getMaster] getName]
  replace_cell [$inst getName] ${stem}L
  if {[meets_floors $inst]} {
    incr clock_swaps
  } else {
    replace_cell [$inst getName] $original
  }
}
puts "recover: $clock_swaps clock cells moved from SLVT to LVT"

# Check the recovered design
# The cells keep their footprint and pins, so the routes stand as they are.
report_slack recovered $stage_dir/reports/recover.slack.rpt
report_cells recovered $stage_dir/reports/recover.cells.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  error [format "recover: setup %.1f ps or hold %.1f ps below the floors" $setup_slack $hold_slack]
}
write_db $stage_dir/recover.odb

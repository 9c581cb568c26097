# Views and settings

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the slow corner, and the fast one where a stage repairs hold
# The fast corner takes the macros' slow views where they have no other.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
source $::env(SETTINGS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# Count cells by threshold voltage
# Taps, fill, decap and macros are left out of the shares. Utilization counts the taps in.
proc report_cells {stage file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  array set count {R 0 L 0 SL 0}
  set area 0.0
  set tap_area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    if {[string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $cell_area}]
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { incr count($flavor) }
    set area [expr {$area + $cell_area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set total [expr {$count(R) + $count(L) + $count(SL)}]
  set text [format "%s: %d cells, %.1f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, %d taps, utilization %.1f%%" \
    $stage $total $area [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] \
    [expr {100.0 * $count(SL) / $total}] $taps [expr {100.0 * ($area + $tap_area) / $core_area}]]
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}

# Report slack by corner
proc report_slack {stage file} {
  set channel [open $file w]
  set lines {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach {side name} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      lappend lines "$stage: $name slack at $corner $slack ps"
    }
  }
  lappend lines [format "%s: setup tns %.1f ps" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# Run a hook of the layout tool, where the tool has one
proc tool_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} return
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {![file exists $file]} return
  puts "hook: $name"
  uplevel #0 [list source $file]
}

# Run a level's own step at a named point of a common stage
# A level without a script for the point has no such step.
proc level_step {name} {
  set file $::env(FLOW_DIR)/$::design/$name.tcl
  if {![file exists $file]} return
  puts "step: $name of $::design"
  uplevel #0 [list source $file]
}

# Drop the escapes of bus brackets from an instance name
proc plain_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

# Repair slew and load, the test enable trees included
# Case analysis holds the test enables constant, so repair sees no slew on their trees
# beyond the port nets, while sign-off checks those slews in every mode. The constants are
# lifted for this repair and set again by reading the constraints.
proc repair_limits {sdc test_ports margin} {
  unset_case_analysis [get_ports $test_ports]
  repair_design -case_ports -slew_margin $margin
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

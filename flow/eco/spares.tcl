# Metal-only patch of the compact top on its spare cells

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_SETTINGS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set step $::env(SPARE_ECO_STEP)
if {$step ni {patch route}} { error "spares: SPARE_ECO_STEP must be patch or route, not $step" }

# List every cell with its master, place and orientation
proc cell_list {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc check_cells {stage} {
  set now [cell_list]
  if {[dict size $now] != [dict size $::start_cells]} {
    error "spares: $stage: [dict size $now] cells, the start has [dict size $::start_cells]"
  }
  dict for {name entry} $::start_cells {
    if {![dict exists $now $name] || [dict get $now $name] ne $entry} {
      error "spares: $stage: cell $name differs from the start"
    }
  }
  puts "spares: $stage: all [dict size $now] cells as at the start"
}
set start_cells [cell_list]

# Time the released layout on its extracted wires
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Open the released routes for an incremental route
if {$step eq "route"} {
  set_routing_layers -signal $floorplan_routing_layers -clock $floorplan_clock_layers
  set_global_routing_layer_adjustment $floorplan_routing_layers $route_layer_adjustment
  global_route -start_incremental
}

# Patch commands
# Spare cells and their tie nets are dont_touch, which is lifted while they are wired and
# set again afterwards. Only spares may be used, and only the D pin of a released register
# may be moved.
set touched_nets [dict create]
set held [dict create]
set used_spares {}
set new_nets {}
set rewired 0

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "spares: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "spares: no instance $name" }
  return $inst
}

proc release_net {net} {
  if {![dict exists $::held $net]} { dict set ::held $net [$net isDoNotTouch] }
  $net setDoNotTouch 0
}

proc move_pin {inst pin name} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
  set net [find_net $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    release_net $old
    dict set ::touched_nets [$old getName] 1
    $term disconnect
  }
  release_net $net
  $term connect $net
  dict set ::touched_nets $name 1
}

proc spare_use {name} {
  set inst [find_inst $name]
  if {![string match spare_g* $name]} { error "spares: $name is no spare cell" }
  if {[lsearch -exact $::used_spares $inst] >= 0} { error "spares: $name is used twice" }
  dict set ::held $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lappend ::used_spares $inst
}

proc spare_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "spares: net $name exists already" }
  lappend ::new_nets [odb::dbNet_create $::block $name]
}

proc spare_connect {name pin net} {
  set inst [find_inst $name]
  if {[lsearch -exact $::used_spares $inst] < 0} { error "spares: $name is connected before spare_use" }
  if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "D"} {
    error "spares: a spare flop keeps its clock and scan pins, not $pin"
  }
  move_pin $inst $pin $net
}

proc spare_rewire {name pin net} {
  set inst [find_inst $name]
  if {$pin ne "D" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "spares: only the D pin of a released register may move, not $name/$pin"
  }
  move_pin $inst $pin $net
  incr ::rewired
}

# Apply the patch
source $::env(SPARE_PATCH)
dict for {object status} $held {
  $object setDoNotTouch $status
}
set line [format "spares: %d spares used, %d nets added, %d released pins rewired, %d nets touched" \
  [llength $used_spares] [llength $new_nets] $rewired [dict size $touched_nets]]
puts $line
check_cells patched

# Write the patched netlist
# The patch step writes the netlist that the proof takes. The route step writes it again,
# after the same edits, and stops unless the two are the same.
set netlist_options [list -remove_cells {FILLER* TAPCELL*}]
if {$step eq "patch"} {
  write_verilog {*}$netlist_options $::env(SPARE_PATCHED)
  exit
}
set rewritten_file [file rootname $::env(SPARE_PATCHED)].route.v
write_verilog {*}$netlist_options $rewritten_file
set proved [open $::env(SPARE_PATCHED)]
set rewritten [open $rewritten_file]
set same [expr {[read $proved] eq [read $rewritten]}]
close $proved
close $rewritten
if {!$same} { error "spares: the netlist before routing differs from the proved $::env(SPARE_PATCHED)" }
puts "spares: the netlist before routing is the proved one"

# Remove the wires of the touched nets
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
puts "spares: [llength $rerouted] nets to route"
set channel [open $stage_dir/reports/spares.nets w]
puts $channel [join $rerouted \n]
close $channel

# Route the touched nets
# The router mends antennas with metal alone here, since a repeater or diode would be a new cell.
global_route -end_incremental -congestion_report_file $stage_dir/reports/spares.congestion.rpt
detailed_route -output_drc $stage_dir/reports/spares.drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $spare_eco_bottom_layer -top_routing_layer $spare_eco_top_layer -bridge_antennas
check_cells routed

# Check violations and antennas
# The router's report lists the violations left, so any text in it stops the stage.
set drc_report $stage_dir/reports/spares.drc.rpt
if {![file exists $drc_report]} { error "spares: the router wrote no report $drc_report" }
if {[file size $drc_report] > 0} { error "spares: routing violations are left, see $drc_report" }
puts "spares: 0 routing violations"
set antennas [check_antennas -report_file $stage_dir/reports/spares.antenna.rpt]
puts "spares: $antennas antenna violations after detailed routing"
if {$antennas > 0} { error "spares: antenna violations, see $stage_dir/reports/spares.antenna.rpt" }

write_db $stage_dir/eco.odb

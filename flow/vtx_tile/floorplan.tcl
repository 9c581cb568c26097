# Fit tile floorplan

source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan netlist's cell area
# Every DFFHQN becomes the SDFH of the same drive, so the outline is sized for that.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set master [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 after the scan swap" [llength [$block getInsts]] $flops $cell_area]

# Size the outline
set margin $floorplan_core_margin
if {[llength $floorplan_outline] == 2} {
  lassign $floorplan_outline die_width die_height
} else {
  set core_area [expr {$cell_area * $floorplan_growth / $floorplan_utilization}]
  set a $floorplan_aspect
  set die_height [expr {((1 + $a) * $margin + sqrt(pow((1 + $a) * $margin, 2) - $a * (4 * $margin * $margin - $core_area))) / $a}]
  set die_height [expr {ceil($die_height / 0.27) * 0.27}]
  set die_width [expr {$a * $die_height}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, %.1f%% after the scan swap" \
  $die_width $die_height $core_um2 [expr {100.0 * $cell_area / $core_um2}]]

# Make tracks and routing layers
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $floorplan_routing_layers -clock $floorplan_clock_layers

# Insert taps
tapcell -distance $floorplan_tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Place pins on the south edge
# Each group takes an even pitch over its stretch of the edge, so the top's spine wires
# reach every pin without crowding.
proc place_pin_row {names from to layer} {
  set ports {}
  foreach pattern $names {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  set count [llength $ports]
  set pitch [expr {($to - $from) / max($count, 1)}]
  set x [expr {$from + $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $count
}
set edge_from $pins_edge_margin
set edge_to [expr {$die_width - $pins_edge_margin}]
set third [expr {($edge_to - $edge_from) / 3}]
set west_end [expr {$edge_from + 1.6 * $third}]
set east_start [expr {$edge_to - 1.2 * $third}]
set placed 0
incr placed [place_pin_row $pins_west $edge_from $west_end $pins_layer]
incr placed [place_pin_row $pins_middle $west_end $east_start $pins_layer]
incr placed [place_pin_row $pins_east $east_start $edge_to $pins_layer]
set ports [llength [$block getBTerms]]
puts "floorplan: $placed of $ports pins placed on the south edge"
if {$placed != $ports} {
  error "floorplan: [expr {$ports - $placed}] ports are left out of the pin groups"
}

write_db $stage_dir/floorplan.odb

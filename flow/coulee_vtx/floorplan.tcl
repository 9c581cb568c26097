# Engine top floorplan

source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Tell on which edge a master has its signal pins
proc pin_edge {master} {
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / [$master getWidth]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / [$master getHeight]}]
  set distances [dict create west $x east [expr {1 - $x}] south $y north [expr {1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Find the macros
set tiles {}
set stores {}
set queues {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [plain_name $inst]
  if {[$master getName] eq $floorplan_tile_master} {
    if {![regexp $floorplan_tile_pattern $name -> index]} { error "floorplan: tile $name has no index" }
    dict set tiles $index $inst
  } elseif {[string match $floorplan_store_pattern $name]} {
    lappend stores $inst
  } elseif {[string match $floorplan_queue_pattern $name]} {
    lappend queues $inst
  } else {
    error "floorplan: macro $name belongs to no region"
  }
}
puts "floorplan: [dict size $tiles] tiles, [llength $stores] event store SRAMs, [llength $queues] queue SRAMs"
if {[dict size $tiles] != 8 || [llength $stores] != 6 || [llength $queues] != 2} {
  error "floorplan: the macro count differs from four rows of two tiles and eight SRAMs"
}

# Read the macro sizes
set tile_master [$db findMaster $floorplan_tile_master]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tile_pins [pin_edge $tile_master]
set store_master [$db findMaster $floorplan_store_master]
set store_width [um [$store_master getWidth]]
set store_height [um [$store_master getHeight]]
set store_pins [pin_edge $store_master]
puts [format "floorplan: tile %.2f x %.2f um, pins on its %s edge" $tile_width $tile_height $tile_pins]

# Size the event store channel for the hold buffers of both facing SRAMs
set store_inputs 0
foreach mterm [$store_master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} { incr store_inputs }
}
set buffer_master [$db findMaster $store_hold_buffer]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set channel [expr {2 * $store_inputs * $store_hold_buffers * $buffer_area / ($store_height * $store_channel_density)}]
set channel [snap [expr {max($store_channel_least, $channel)}] $floorplan_track_step]
puts [format "floorplan: %d inputs an SRAM, event store channel %.2f um" $store_inputs $channel]

# Lay out the columns from west to east
set margin $floorplan_core_margin
set step $floorplan_track_step
set store_west_x [snap [expr {$margin + $floorplan_edge_gap}] $step]
set store_east_x [snap [expr {$store_west_x + $store_width + $channel}] $step]
set tile_west_x [snap [expr {$store_east_x + $store_width + $floorplan_builder_width}] $step]
set tile_east_x [expr {$tile_west_x + [snap_down [expr {$tile_width + $floorplan_column_channel}] $step]}]
set queue_x [snap [expr {$tile_east_x + $tile_width + $floorplan_collector_width}] $step]
set die_width [snap [expr {$queue_x + $store_width + $floorplan_edge_gap + $margin}] $step]

# Lay out the tile rows from south to north
# Rows are numbered from the north. Rows 1 and 2 face each other across the north spine,
# rows 3 and 4 across the south spine.
set row_pitch 0.27
set row_y [dict create]
set y [snap [expr {$margin + $floorplan_stack_margin}] $row_pitch]
dict set row_y 4 $y
set y [expr {$y + [snap_down [expr {$tile_height + $floorplan_spine}] $row_pitch]}]
dict set row_y 3 $y
set y [expr {$y + [snap_down [expr {$tile_height + $floorplan_middle_channel}] $row_pitch]}]
dict set row_y 2 $y
set y [expr {$y + [snap_down [expr {$tile_height + $floorplan_spine}] $row_pitch]}]
dict set row_y 1 $y
set die_height [snap [expr {$y + $tile_height + $floorplan_stack_margin + $margin}] $row_pitch]
set middle_y [expr {([dict get $row_y 2] + [dict get $row_y 3] + $tile_height) / 2.0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Make tracks and routing layers
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $floorplan_routing_layers -clock $floorplan_clock_layers

# Place the tiles
# Tiles 4s and 4s+1 form the west column of spine s and 4s+2 and 4s+3 the east column. The
# even tile of each pair stands above its spine, so its pin edge must face south, and the
# odd one below it faces north.
set facing_south [expr {$tile_pins eq "south" ? "R0" : "MX"}]
set facing_north [expr {$tile_pins eq "south" ? "MX" : "R0"}]
dict for {index inst} $tiles {
  set spine [expr {$index / 4}]
  set column [expr {($index % 4) / 2}]
  set below [expr {$index % 2}]
  set row [expr {2 * $spine + $below + 1}]
  set x [expr {$column ? $tile_east_x : $tile_west_x}]
  set orientation [expr {$below ? $facing_north : $facing_south}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: tile %d in row %d, %s column, %s" $index $row [expr {$column ? "east" : "west"}] $orientation]
}

# Place the event store
# Bank b fills column b and beat s row s, so the two SRAMs that one read selects between
# face each other across the channel. Both columns turn their pins to the channel.
set store_step 2.16
set store_top [dict get $row_y 4]
foreach inst $stores {
  if {![regexp {g_bank\[([0-9]+)\]\.g_sram\[([0-9]+)\]} [plain_name $inst] -> bank beat]} {
    error "floorplan: event store SRAM [$inst getName] has no bank and beat"
  }
  set x [expr {$bank ? $store_east_x : $store_west_x}]
  set pitch [expr {ceil(($store_height + $floorplan_store_gap) / $store_step - 1e-6) * $store_step}]
  set y [expr {[snap [dict get $row_y 4] $store_step] + (2 - $beat) * $pitch}]
  set toward [expr {$bank ? "west" : "east"}]
  set orientation [expr {$store_pins eq $toward ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set store_top [expr {max($store_top, $y + $store_height)}]
}

# Place the vertex queue beside the vertex stream pins, pins toward the collector
set queue_height 0.0
foreach inst $queues {
  set queue_height [expr {$queue_height + [um [[$inst getMaster] getHeight]]}]
}
set queue_height [expr {$queue_height + $floorplan_store_gap * ([llength $queues] - 1)}]
set y [expr {$middle_y + $queue_height / 2.0}]
set queue_bottom $y
set queue_top $y
foreach inst [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getHeight] - [[$a getMaster] getHeight]}
}}} $queues] {
  set master [$inst getMaster]
  set y [snap [expr {$y - [um [$master getHeight]]}] $store_step]
  set orientation [expr {[pin_edge $master] eq "west" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $queue_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set queue_bottom $y
  set y [expr {$y - $floorplan_store_gap}]
}
puts [format "floorplan: event store %.1f to %.1f um, channel at x %.1f, queue at x %.1f" \
  [dict get $row_y 4] $store_top [expr {$store_west_x + $store_width}] $queue_x]

# Cut rows around the macros and insert taps
# The halo keeps cells off the macro edges, so the hold buffers of the SRAM inputs and the
# spine stages stand clear of the pins.
tapcell -distance $floorplan_tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# Place each root clock gate beside its tile's clock pin
# The gate stands in the spine just outside the halo, so the tile's clock leaves the gate
# with almost no wire, and it is fixed before global placement.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp $floorplan_root_gate_pattern [plain_name $inst] -> index]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tile [dict get $tiles $index]
  set pin [[$tile findITerm clk] getBBox]
  set box [$tile getBBox]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [expr {$margin + [snap [expr {[um [$pin xCenter]] - $width / 2 - $margin}] 0.054]}]
  if {[$pin yCenter] - [$box yMin] < [$box yMax] - [$pin yCenter]} {
    set y [expr {$margin + floor(([um [$box yMin]] - $floorplan_halo - $height - $margin) / $row_pitch) * $row_pitch}]
  } else {
    set y [expr {$margin + ceil(([um [$box yMax]] + $floorplan_halo - $margin) / $row_pitch) * $row_pitch}]
  }
  set row_orientation R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} { set row_orientation [$row getOrient] }
  }
  $inst setOrient $row_orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr gates
}
puts "floorplan: $gates root clock gates placed beside the tile clock pins"
if {$gates != [dict size $tiles]} { error "floorplan: expected one root clock gate for each tile" }

# Place pins
# Each group takes an even pitch over its stretch of the edge, alternating its two layers.
proc place_pin_group {edge patterns from to layers} {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
      if {$port ni $ports} { lappend ports $port }
    }
  }
  set count [llength $ports]
  set pitch [expr {($to - $from) / max($count, 1)}]
  set along [expr {$from + $pitch / 2}]
  set k 0
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$k % [llength $layers]}]] -location $location \
      -force_to_die_boundary
    set along [expr {$along + $pitch}]
    incr k
  }
  return $count
}
set placed 0
incr placed [place_pin_group west $pins_core_clock [expr {$middle_y - 2}] [expr {$middle_y + 2}] $pins_west_layers]
incr placed [place_pin_group west $pins_track [dict get $row_y 4] $store_top $pins_west_layers]
incr placed [place_pin_group east $pins_vertex [expr {$queue_bottom - 40}] [expr {$queue_top + 40}] $pins_east_layers]
incr placed [place_pin_group north $pins_register [expr {$margin + 2}] $tile_west_x $pins_north_layers]
incr placed [place_pin_group south $pins_register_scan [expr {$margin + 2}] $store_east_x $pins_south_layers]
incr placed [place_pin_group south $pins_test $store_east_x $tile_west_x $pins_south_layers]
incr placed [place_pin_group south $pins_tile_scan $tile_west_x $queue_x $pins_south_layers]
set ports [llength [$block getBTerms]]
puts "floorplan: $placed of $ports pins placed"
if {$placed != $ports} {
  error "floorplan: [expr {$ports - $placed}] ports are left out of the pin groups"
}

write_db $stage_dir/floorplan.odb

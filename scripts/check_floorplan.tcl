# Floorplan and scan check of a placed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(SETTINGS)
set design $::env(DESIGN)
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check: $design in $database"

# Targets by level
# Utilization is judged on the placed level, before the clock tree and repair add 8 to 24%
# of cell area, so the placed share must lie between 58 / 1.24 and 58 + 1 percent.
set targets {
  vtx_tile {
    aspect 2.0 aspect_tolerance 0.01 utilization 0.58 growth_low 1.08 growth_high 1.24
    top_layer M6 supply_layer M6 pin_sides {* south} chains 4 clocks {clk}
    macros {} channel 0
  }
  coulee_vtx {
    aspect 1.3 aspect_tolerance 0.1 utilization 0 growth_low 1.0 growth_high 1.0
    top_layer M7 supply_layer M9 pin_sides {trk_* west clk west rst_n west vtx_* east csr_* north
      scan_* south test_mode south}
    chains 10 clocks {clk csr_clk}
    macros {vtx_tile {R0 MX} fakeram_256x128 {R0 MY} fakeram7_256x32 {R0 MY}} channel 12.0
  }
}
if {![dict exists $targets $design]} { error "check: no targets for $design" }
set target [dict get $targets $design]

# Take the compact derivative's tile to 70%
# DERIVATIVE in the environment names the derivative, as in the constraints.
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "compact" && $design eq "vtx_tile"} {
  dict set target utilization 0.70
}
set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "check: %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr failures }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance] * [dict get $target aspect]}] \
  [format "die %.2f x %.2f um, aspect %.3f against %.2f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect [dict get $target aspect]]

# Utilization
# Standard cells and taps count, macros do not.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {$cell_area / $core_area}]
set goal [dict get $target utilization]
if {$goal > 0} {
  set low [expr {$goal / [dict get $target growth_high]}]
  set high [expr {$goal + 0.01}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2, placed share within %.1f%% to %.1f%%" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]
  verdict settings [expr {$floorplan_utilization == $goal && $floorplan_aspect == [dict get $target aspect]}] \
    "floorplan_utilization $floorplan_utilization, floorplan_aspect $floorplan_aspect"
} else {
  puts [format "check: utilization    info  %.1f%% of %.0f um2 outside the macros" [expr {100 * $utilization}] $core_area]
}

# Routing layers
set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set layers [split $floorplan_routing_layers -]
verdict layers [expr {[lindex $layers 1] eq $top_layer}] "signal layers $floorplan_routing_layers, top $top_layer"

# Pin sides and layers
set wrong {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} [dict get $target pin_sides] {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set found [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
        [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
      if {$side ne "" && $found ne $side} { lappend wrong "$name:$found" }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins $name }
    }
  }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength [$block getBTerms]] ports, [llength $wrong] off their edge [lrange $wrong 0 4]"
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above $top_layer"

# Supply pins
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list [dict get $target supply_layer]]}] "supply pins on {$supply_layers}"

# Every cell on both supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open_supplies }
  }
}
verdict supplies [expr {$open_supplies == 0}] "$open_supplies supply pins without a net"

# Macros: orientation, place inside the core, halos and channels
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set bad_macros {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set allowed [expr {[dict exists $target macros $master] ? [dict get $target macros $master] : {}}]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed} { lappend bad_macros "[$inst getName]:[$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName]:outside"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad_macros "[$inst getName]:movable" }
}
verdict macros [expr {![llength $bad_macros]}] "[llength $macros] macros, [llength $bad_macros] misplaced [lrange $bad_macros 0 3]"

set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells over a macro"

# Channels between tiles
set widest 0.0
set tiles [lmap inst $macros { if {[[$inst getMaster] getName] eq "vtx_tile"} { set inst } else continue }]
foreach a $tiles {
  foreach b $tiles {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
    set overlap_y [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
    if {$overlap_x > 0 && [$q yMin] >= [$p yMax]} {
      set gap [expr {([$q yMin] - [$p yMax]) / $dbu}]
      if {$gap < 50} { set widest [expr {max($widest, $gap)}] }
    }
    if {$overlap_y > 0 && [$q xMin] >= [$p xMax]} {
      set gap [expr {([$q xMin] - [$p xMax]) / $dbu}]
      if {$gap < 50} { set widest [expr {max($widest, $gap)}] }
    }
  }
}
if {[llength $tiles]} {
  verdict channels [expr {$widest <= [dict get $target channel]}] [format "widest channel between tiles %.2f um" $widest]
}

# Scan chains
# Each chain is walked from its scan_in port through the SI and QN pins of its flops, or
# through a hardened block's chain, to its scan_out port. Repair buffers on the way are followed.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach input {CLK A} {
        set pin [[$term getInst] findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_count 0
set stitched 0
set chain_faults {}
set lengths {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next ""
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
      foreach term [[lindex $nets $i] getITerms] {
        set name [[$term getMTerm] getName]
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {$name eq "SI"} {
          set next [$inst findITerm QN]
          lappend clocks [clock_root [$inst findITerm CLK]]
          incr length
          set last [$inst getName]
        } elseif {[string match scan_in* $name] && [[$inst getMaster] isBlock]} {
          regexp {\[(\d+)\]} $name -> index
          set next [$inst findITerm "scan_out\[$index\]"]
          lappend clocks [clock_root [$inst findITerm clk]]
          incr length 1000000
        } elseif {$name eq "A" && [regexp {^(BUF|INV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && [llength [$out getBTerms]] && [string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
            set ended 1
          } elseif {$out ne "NULL"} {
            lappend nets $out
          }
        }
      }
    }
    if {$next eq "" || $ended} break
    set net [$next getNet]
  }
  set clocks [lsort -unique $clocks]
  if {!$ended} { lappend chain_faults "chain $k does not reach scan_out" }
  if {[llength $clocks] != 1} { lappend chain_faults "chain $k mixes clocks {$clocks}" }
  foreach pattern $scan_sync_first {
    if {[string match $pattern $last]} { lappend chain_faults "chain $k ends on $last" }
  }
  set flops [expr {$length % 1000000}]
  incr stitched $flops
  lappend lengths $flops
  puts "check: chain $k on {$clocks}, $flops flops, [expr {$length / 1000000}] block chains, ends at $last"
}
verdict chains [expr {$chain_count == [dict get $target chains] && ![llength $chain_faults]}] \
  "$chain_count chains of [dict get $target chains] [lrange $chain_faults 0 3]"
verdict scan_flops [expr {$stitched == $scan_flops && $scan_flops > 0}] "$stitched of $scan_flops scan flops on chains"

# Test enables
set tied 0
set enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr enables
    if {[clock_root [$inst findITerm SE]] ne "scan_en"} { incr tied }
  } elseif {[string match ICG* $master]} {
    incr enables
    if {[clock_root [$inst findITerm SE]] ne "test_mode"} { incr tied }
  }
}
verdict test_enables [expr {$tied == 0}] "$tied of $enables scan and gate enables off scan_en and test_mode"
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict scan_en_tree [expr {$fanout <= 64}] "scan_en drives $fanout pins at the port"

if {$failures} {
  error "check: $failures checks failed for $design"
}
puts "check: $design passes"

# Engine top SRAM clocks after the tree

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
# 25 fF of the SRAM pin and its wire, and arrive late. The SRAMs are those detached before
# the tree (cts_before_tree.tcl).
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

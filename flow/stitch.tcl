# Scan stitching procedures

# Find a scan element's clock port
# The walk goes back through buffers, inverters and clock gates to the port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]__[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc is_sync_first {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Keep a synchronizer's first stage off the chain's end
proc keep_sync_off_end {ordered patterns} {
  set last [expr {[llength $ordered] - 1}]
  for {set k $last} {$k > 0 && [is_sync_first [dict get [lindex $ordered $k] name] $patterns]} {incr k -1} {}
  if {$k == $last} { return $ordered }
  set tail [lindex $ordered $k]
  return [concat [lreplace $ordered $k $k] [list $tail]]
}

# Stitch a chain from its scan input port to its scan output port
proc stitch_chain {block k clock ordered buffer_cell report} {
  set port_in [$block findBTerm "scan_in\[$k\]"]
  set port_out [$block findBTerm "scan_out\[$k\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan: no scan port pair $k" }
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    $port_in connect $net
  }
  set length 0
  foreach element $ordered {
    set in [dict get $element in]
    if {[$in getNet] ne "NULL"} { $in disconnect }
    $in connect $net
    set net [output_net $block [dict get $element out]]
    incr length [dict get $element length]
  }

  # Drive the scan output through a buffer of its own
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set port_net [$port_out getNet]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { $term disconnect }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set pin [$port_out getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%d %s %d %d %s %s" $k $clock [llength $ordered] $length \
    [dict get [lindex $ordered 0] name] [dict get [lindex $ordered end] name]]
  puts "scan: chain $k on $clock, [llength $ordered] elements, $length flops"
}

# Remove buffers and ties left without loads
# Cells under dont_touch, such as spare cells, stay.
proc remove_unloaded_drivers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} continue
      if {[$inst isDoNotTouch]} continue
      set loads 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}

# Buffer the inputs that reach logic
# An input that drives more than the D and SI pins of flops gets a buffer of its own, held
# by dont_touch so that setup repair keeps it. An input named in place_buffered_inputs gets
# one whatever it drives, and its port net is held too, because setup repair otherwise moves
# a flop onto the port to meet a tight bound and leaves the port with no buffer.
proc buffer_logic_inputs {block unbuffered buffer_cell} {
  set always [expr {[info exists ::place_buffered_inputs] ? $::place_buffered_inputs : {}}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $unbuffered} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic [expr {$name in $always}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match SDFH* [$master getName]] || [[$iterm getMTerm] getName] ni {D SI}} { set logic 1 }
    }
    if {!$logic} continue
    set port_name [string map {[ _ ] _} $name]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell -buffer_name ${port_name}_buffer \
      -net_name ${port_name}_buffered]
    set_dont_touch $buffer
    if {$name in $always} {
      set_dont_touch [get_nets $name]
    }
    puts "place: input $name buffered"
  }
}

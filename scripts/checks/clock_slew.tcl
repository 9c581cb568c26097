# Clock network slew in one mode and corner

source [file join [file dirname [info script]] load_clocked.tcl]

# Start the report with the run and its time unit
set report [open $::env(CHECK_REPORT).part w]
puts $report "mode $::env(CHECK_MODE)"
puts $report "corner $::env(CHECK_CORNER)"
puts $report "estimated $estimated"
puts $report "unit [sta::unit_scaled_suffix time]"

# Read the clock-path limits back from the timer
# The timer writes its constraints with every Tcl expression of the SDC resolved, a limit to a
# line for each clock and path kind, or for each edge where the edges differ. A limit written in
# any other form stops the check.
set constraints $::env(CHECK_REPORT).sdc
write_sdc $constraints
set handle [open $constraints]
set clock_limit {^set_max_transition -clock_path (-rise |-fall )?([0-9.]+) \[get_clocks \{([^\}]+)\}\]$}
set other_limit {^set_max_transition (-data_path )?(-rise |-fall )?[0-9.]+ \[(current_design|get_clocks|get_ports)\M}
set limits 0
foreach line [split [read $handle] "\n"] {
  if {![string match "set_max_transition *" $line]} continue
  if {[regexp $clock_limit $line -> edge value names]} {
    set edges [expr {$edge eq "" ? {rise fall} : [string range [string trim $edge] 1 end]}]
    foreach name $names {
      foreach edge $edges {
        puts $report "limit $name $edge $value"
        incr limits
      }
    }
  } elseif {![regexp $other_limit $line]} {
    puts "clock-slew: unread slew limit in $constraints: $line"
    exit 1
  }
}
close $handle
foreach clock [all_clocks] {
  puts $report "clock [get_full_name $clock]"
}

# Find the block instances read flat
# The pins of any other module instance would be missed, so such an instance stops the check.
set blocks {}
if {[info exists ::env(CHECK_BLOCK_SPEFS)]} {
  set blocks [dict keys $::env(CHECK_BLOCK_SPEFS)]
}
foreach instance [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set master [get_property $instance ref_name]
  if {[lsearch -exact $blocks $master] < 0} {
    puts "clock-slew: [get_full_name $instance] is an instance of $master, which is neither a cell nor a block"
    exit 1
  }
}

# Write both slews at every pin of the clock network
# A block instance's clock pin has no slew of its own in a flat design, so it takes the worst
# of its net's loads inside the block. Ports are left out, as their slew is that of the
# driving cell that the constraints assume.
set pins 0
foreach pin [get_pins *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock_names [join [lsort [get_full_name $clocks]] ","]
  set name [get_full_name $pin]
  set instance [get_property $pin instance]
  if {[get_property $pin is_hierarchical]} {
    set master [get_property $instance ref_name]
    set prefix "[get_full_name $instance]/"
    set worst {}
    foreach load [sta::net_load_pins [get_nets -of_objects $pin]] {
      if {[string first $prefix [get_full_name $load]] != 0} continue
      set rise [get_property $load slew_max_rise]
      set fall [get_property $load slew_max_fall]
      if {$worst eq "" || max($rise, $fall) > max([lindex $worst 0], [lindex $worst 1])} {
        set worst [list $rise $fall [get_full_name $load]]
      }
    }
    if {$worst eq ""} {
      puts "clock-slew: $name reaches no cell inside $master"
      exit 1
    }
    lassign $worst rise fall load
    puts $report [format "pin block %s %.3f %.3f %s %s" $clock_names $rise $fall $name $load]
    incr pins
    continue
  }
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set kind sram
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {[get_property $instance is_clock_gate]} {
    set kind gate
  } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
    set kind buffer
  } else {
    set kind other
  }
  puts $report [format "pin %s %s %.3f %.3f %s" $kind $clock_names [get_property $pin slew_max_rise] \
    [get_property $pin slew_max_fall] $name]
  incr pins
}

# Mark the report whole
puts $report "end $pins"
close $report
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
puts "clock-slew: $pins clock pins and $limits clock-path limits at $::env(CHECK_CORNER) in $::env(CHECK_MODE)"

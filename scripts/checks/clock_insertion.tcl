# Clock arrival at every register and SRAM clock pin

source [file join [file dirname [info script]] load_clocked.tcl]

# Measure the tree alone, without the OCV derates of the constraints
unset_timing_derate

# Write the arrival of every sink of the core clock
set clock_name $::env(CHECK_CLOCK)
set clock [get_clocks $clock_name]
set port [get_ports $clock_name]
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $::env(CHECK_CORNER)"
puts $report "estimated $estimated"
puts $report [format "port %s %.3f" $clock_name [get_property $port arrival_max_rise]]
set sinks 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] < 0} continue
  puts $report [format "sink %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  incr sinks
}
close $report
puts "clock-insertion: $sinks sinks of $clock_name at $::env(CHECK_CORNER) written to $::env(CHECK_REPORT)"

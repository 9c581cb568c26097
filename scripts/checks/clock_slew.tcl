# Slew at every pin of the clock network in one mode and corner

source [file join [file dirname [info script]] load_clocked.tcl]

# Write the worst slew of every clock network pin
set report [open $::env(CHECK_REPORT) w]
puts $report "mode $::env(CHECK_MODE)"
puts $report "corner $::env(CHECK_CORNER)"
puts $report "estimated $estimated"
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} continue
  puts $report [format "pin %s %.3f" [get_full_name $pin] [get_property $pin slew_max]]
  incr pins
}
close $report
puts "clock-slew: $pins clock pins at $::env(CHECK_CORNER) in $::env(CHECK_MODE) written to $::env(CHECK_REPORT)"

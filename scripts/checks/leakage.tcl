# Leakage of a level at the typical corner

source [file join [file dirname [info script]] load_level.tcl]

# Report power without activity
report_power -format json -digits 6 > $::env(CHECK_REPORT)
puts "leakage: power report in $::env(CHECK_REPORT)"

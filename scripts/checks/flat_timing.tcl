# Setup and hold of the flat hierarchy in one mode and corner

source [file join [file dirname [info script]] load_flat.tcl]

# Read the constraints as the sign-off does once the tree is built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Write slack, negative totals and the worst paths
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report [format "setup_slack_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_slack_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ps %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $::env(CHECK_PATHS)
puts "flat-timing: $mode at $corner written to $::env(CHECK_REPORT)"

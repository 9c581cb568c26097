# Global and detailed routing

source $::env(FLOW_DIR)/load.tcl
read_db $stage_dir/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
tool_hook estimates
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use

# Read the constraints on estimated wires
# The port budgets take their reference register from the arrivals at the time of reading.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Route globally
set_routing_layers -signal $floorplan_routing_layers -clock $floorplan_clock_layers
set_global_routing_layer_adjustment $floorplan_routing_layers $route_layer_adjustment
global_route -congestion_report_file $stage_dir/reports/route.congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_slack groute.before $stage_dir/reports/groute.before.slack.rpt
repair_limits $::env(SDC_FUNC) $repair_test_ports $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_slack groute $stage_dir/reports/groute.slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} > $stage_dir/reports/groute.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $stage_dir/reports/groute.paths.rpt

# Judge the global route before detailed routing
# Global routing itself stops on overflow. A setup miss beyond the floor stops here,
# because detailed routing cannot mend it.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $route_setup_floor} {
  error [format "route: setup slack %.1f ps on global routes is below the floor of %.1f ps" $setup_slack $route_setup_floor]
}

# Check antennas on the global routes
# The kit has neither antenna rules nor a diode cell, so there is nothing to repair with,
# and a violation stops the stage.
set antennas [check_antennas -report_file $stage_dir/reports/groute.antenna.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  error "route: antenna violations on global routes, see $stage_dir/reports/groute.antenna.rpt"
}

# Route in detail
detailed_route -output_drc $stage_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 1
tool_hook routed_repair

# Check the routed antennas
set antennas [check_antennas -report_file $stage_dir/reports/route.antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  error "route: antenna violations after detailed routing, see $stage_dir/reports/route.antenna.rpt"
}

report_cells route $stage_dir/reports/route.cells.rpt
write_db $stage_dir/route.odb

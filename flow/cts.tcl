# Clock tree and repair after it

source $::env(FLOW_DIR)/load.tcl
read_db $stage_dir/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
tool_hook estimates
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use
level_step cts_before_tree

# Build the trees from the clock ports
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_sink_slew $cts_sink_slew -apply_ndr none
level_step cts_after_tree
set_propagated_clock [all_clocks]

# Hold the spare flops
# The tree builder refuses a sink under dont_touch, so the spare flops are held only now.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Read the constraints again
# The port budgets count from the tree's mean arrival once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_clock_latency -scenes slow > $stage_dir/reports/cts.latency.rpt
report_clock_latency -scenes fast >> $stage_dir/reports/cts.latency.rpt
report_slack cts.tree $stage_dir/reports/cts.tree.slack.rpt

# Repair slew, setup and hold
repair_limits $::env(SDC_FUNC) $repair_test_ports $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

# Connect the supplies of new cells
global_connect

estimate_parasitics -placement
report_slack cts $stage_dir/reports/cts.slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} > $stage_dir/reports/cts.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $stage_dir/reports/cts.paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 >> $stage_dir/reports/cts.paths.rpt
report_cells cts $stage_dir/reports/cts.cells.rpt
write_db $stage_dir/cts.odb

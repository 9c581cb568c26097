# Placed timing in one mode

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set mode $::env(MODE)
set report $stage_dir/reports/place.$mode.rpt

# Check the constraints
# Any line of this report is an unconstrained end, an unclocked register or a loop, and fails the stage.
set setup_report $stage_dir/reports/place.$mode.setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  error "timing: check_setup in $mode mode is not clean, see $setup_report"
}

# Report slack and the worst paths
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
puts [format "timing: %s mode, setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Fill, extraction and the final database of the changed top

source $::env(FLOW_DIR)/load.tcl
read_db $stage_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
tool_hook estimates
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Fill every row again
filler_placement $final_fillers
global_connect
check_placement -verbose
report_cells final $stage_dir/reports/final.cells.rpt

# Write the database, the DEF and the netlist
# Extraction comes after them, because it drops the router's patches from the database.
write_db $stage_dir/final.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/$design.v

# Extract the routed wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

# Report timing on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_slack final $stage_dir/reports/final.slack.rpt
report_clock_latency -scenes slow > $stage_dir/reports/final.latency.rpt
report_clock_latency -scenes fast >> $stage_dir/reports/final.latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} > $stage_dir/reports/final.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 >> $stage_dir/reports/final.paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 >> $stage_dir/reports/final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/final.limits.rpt

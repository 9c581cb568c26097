# Final database of the compact top changed on its spares

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_SETTINGS)
read_db $stage_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
tool_hook estimates
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set block [ord::get_db_block]

# Write the database, the DEF and the netlist
# The rows keep the start's fill, so no fill step runs. Extraction comes after the writes,
# because it drops the router's patches from the database.
check_placement -verbose
report_cells final $stage_dir/reports/final.cells.rpt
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
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} > $stage_dir/reports/final.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 >> $stage_dir/reports/final.paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 >> $stage_dir/reports/final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/final.limits.rpt

# Report each net that the patch touched
# Setup is timed at SS, hold at SS and FF, on the worst path through any pin of the net.
# A net that no timed path crosses, such as a tie net, reads none.
proc worst_slack {net side scene} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $scene -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} { return none }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(SPARE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set report [open $stage_dir/reports/spares.nets.rpt w]
puts $report "net pins length_um setup_ss_ps hold_ss_ps hold_ff_ps"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "spares: no net $name" }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set line [format "%s %d %.1f %s %s %s" $name $pins $length [worst_slack $name max slow] \
    [worst_slack $name min slow] [worst_slack $name min fast]]
  puts $report $line
  puts "spares: $line"
}
close $report

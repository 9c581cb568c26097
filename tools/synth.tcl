# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq "" } { error "synthesis: $name is not set" }
  return $default
}

set design [setting DESIGN]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir
puts "synthesis: $design into $out_dir"

# Libraries at the slow corner
set_thread_count [setting THREADS 4]
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# Cells left out
# DFFHQx4 has no scan twin, and the scan swap needs every flop to be a DFFHQN.
set_dont_use [setting SYNTH_DONT_USE]

# Source and its boxes
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set boxes [setting SYNTH_BLACKBOXES none]
foreach box $boxes {
  if {$box ne "none"} { read_rtl -blackbox $box }
}
read_rtl -top $design {*}[setting RTL_FILES]
set kept [setting SYNTH_KEEP_MODULES none]
if {$kept ne "none"} { set_keep_hierarchy {*}$kept }

# Clock gates
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits [setting SYNTH_GATE_BITS 8]

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 -group_path_count 10 > $out_dir/paths.rpt

# Netlist
write_netlist -flat $out_dir/synth.v
puts "synthesis: wrote $out_dir/synth.v"

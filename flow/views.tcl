# Abstract and timing views of a level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(CORNER_MACRO_LIBS)] {
  read_liberty $lib
}
source $::env(SETTINGS)
set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
read_db $::env(STAGE_DIR)/$::env(VIEW_STAGE).odb

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Time a routed level on its extracted wires, a placed one on estimates
# The constraints lose their driving cells first, since those name the slow library.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  read_sdc $::env(MODEL_SDC)
}

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "views: $design at $corner written to $view_dir"

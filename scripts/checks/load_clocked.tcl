# Load a level with its constraints and propagated clocks

# Read a database alone with estimated wires, or the routed level flat, and tell which in estimated
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  source [file join [file dirname [info script]] load_level.tcl]
  set estimated 1
} else {
  source [file join [file dirname [info script]] load_flat.tcl]
  set estimated 0
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$estimated} {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}

# Netlists for the equivalence check

source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(NETLIST_IN)]} {
  read_verilog $::env(NETLIST_IN)
  link_design $design
} else {
  read_db $::env(STAGE_DIR)/place.odb
}
set block [ord::get_db_block]

# Remove the scan outputs
# The register-transfer model drives them with constants, so they are compared only in
# the scan shift simulation.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [lmap master [get_lib_cells TAPCELL*] { get_full_name $master }] $::env(NETLIST_OUT)

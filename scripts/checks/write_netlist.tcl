# Netlist of a level's database

source [file join [file dirname [info script]] load_level.tcl]

# Leave out cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: $level written to $::env(CHECK_NETLIST) without [llength $physical] kinds of physical cell"

# Load the flat hierarchy of a level with its blocks

set level $::env(CHECK_LEVEL)
foreach path [concat $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) [dict values $::env(CHECK_BLOCK_SPEFS)]] {
  if {![file exists $path]} {
    puts "check: no routed database: $path is missing"
    exit 1
  }
}

# Read the views and netlists
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Read the parasitics of the level
foreach spef $::env(CHECK_SPEF) {
  read_spef $spef
}

# Read each block's parasitics under every instance of it
dict for {master spef} $::env(CHECK_BLOCK_SPEFS) {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  if {![llength $instances]} {
    puts "check: no instance of $master in $level"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
  puts "check: $spef read under [llength $instances] instances of $master"
}
puts "check: $level loaded flat from [llength $::env(CHECK_NETLISTS)] netlists"

# Load a level for a check

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "check: no database $database"
  exit 1
}

# Read the views
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
switch -glob -- $database {
  *.odb {
    read_db $database
  }
  *.def {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $database
  }
  *.v {
    read_verilog $database
    link_design $level
  }
  default {
    puts "check: $database is no .odb, .def or .v file"
    exit 1
  }
}
puts "check: $level loaded from $database"

# Spare cells and placement rows of a routed level

source [file join [file dirname [info script]] load_level.tcl]

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "spares: no block in $database"
  exit 1
}
set report [open $::env(CHECK_REPORT).part w]
puts $report "units [$block getDbUnitsPerMicron]"

# Write the rows
set rows 0
foreach row [$block getRows] {
  set site [$row getSite]
  set box [$row getBBox]
  puts $report "row [$row getName] [$row getDirection] [$box xMin] [$box yMin] [$row getSiteCount] [$row getSpacing]\
 [$site getWidth] [$site getHeight]"
  incr rows
}

# Find the drivers of a net
# An output or bidirectional cell pin drives its net, and so does an input or bidirectional port.
proc drivers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term getIoType] in {OUTPUT INOUT}} {
      set inst [$term getInst]
      lappend found [list cell [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      lappend found [list port [$port getName]]
    }
  }
  return $found
}

# Find the loads of a net
# An input or bidirectional cell pin loads its net, and so does an output or bidirectional port.
proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term getIoType] in {INPUT INOUT}} {
      set inst [$term getInst]
      lappend found [list cell [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {OUTPUT INOUT}} {
      lappend found [list port [$port getName]]
    }
  }
  return $found
}

# Pick the pin that a clock passes through
# The cell's clock input, as on a clock gate, else its only connected input, as on a buffer.
proc clock_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      return $term
    }
    lappend inputs $term
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Follow a clock pin back to its source
# Each step names the cell that drives the net and the input that the clock enters it by. A port,
# an undriven net, several drivers, a loop or a cell without such an input ends the path.
proc trace_clock {report block name pin net} {
  set seen [dict create]
  set step 0
  while {1} {
    incr step
    set net_name [$net getName]
    if {[dict exists $seen $net_name]} {
      puts $report "step $name $pin $step stop loop $net_name"
      return
    }
    dict set seen $net_name 1
    set found [drivers $net]
    if {[llength $found] != 1} {
      puts $report "step $name $pin $step stop drivers $net_name [llength $found]"
      return
    }
    set driver [lindex $found 0]
    if {[lindex $driver 0] eq "port"} {
      puts $report "step $name $pin $step port [lindex $driver 1]"
      return
    }
    set source [$block findInst [lindex $driver 1]]
    set through [clock_input $source]
    if {$through eq ""} {
      puts $report "step $name $pin $step stop inputs [lindex $driver 1] [lindex $driver 3]"
      return
    }
    puts $report "step $name $pin $step cell [lindex $driver 1] [lindex $driver 3] [[$through getMTerm] getName]"
    set net [$through getNet]
  }
}

# Write each spare cell, its signal pins and their drivers
set spares 0
set pins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set box [$inst getBBox]
  set status [string map {FIRM FIXED} [$inst getPlacementStatus]]
  puts $report "spare $name [[$inst getMaster] getName] $status [$inst getOrient] [$box xMin] [$box yMin]\
 [$box xMax] [$box yMax]"
  incr spares
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    incr pins
    if {$net eq "NULL"} {
      puts $report "pin $name $pin [$term getIoType] - 0"
      continue
    }
    set found [drivers $net]
    puts $report "pin $name $pin [$term getIoType] [$net getName] [llength $found]"
    foreach driver $found {
      puts $report "driver $name $pin [join $driver]"
    }
    if {[$term isOutputSignal]} {
      set found [loads $net]
      puts $report "loads $name $pin [llength $found]"
      foreach load $found {
        puts $report "load $name $pin [join $load]"
      }
    }
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
      trace_clock $report $block $name $pin $net
    }
  }
}

# Mark the report whole
puts $report "end $rows $spares $pins"
close $report
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
puts "spares: $rows rows and $spares spare cells with $pins signal pins"

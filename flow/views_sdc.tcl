# Resolved constraints of a level, mode and corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read one corner and the judged DEF, as a sign-off session does
# The sign-off procedure then picks the reference register of each port delay at this corner alone.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set design $::env(DESIGN)
set mode $::env(MODE)
set sdc $::env(SDC)
set out $::env(VIEW_SDC)
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Record where each exception comes from
# Every call made from the mode's file keeps its source line, so that the reason written above
# it can go back above the line that write_sdc makes of it.
namespace eval ::views {
  variable sdc [file normalize $::sdc]
  variable calls {}
  variable kinds {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_clock_groups set_disable_timing set_timing_derate}
}

# Name the objects of an argument, and nothing for a flag or a number
proc ::views::names {word} {
  if {[string match -* $word] || [string is double -strict $word]} {
    return {}
  }
  set found {}
  foreach object $word {
    if {![regexp {_p_(\w+)$} $object -> type]} {
      lappend found $object
    } elseif {$type in {Clock LibertyCell LibertyLibrary}} {
      lappend found [get_name $object]
    } else {
      lappend found [get_full_name $object]
    }
  }
  return $found
}

# Key a call by its command, its flags and the names of its objects by option
proc ::views::key {words} {
  set flags {}
  set objects {}
  set option objects
  foreach word [lrange $words 1 end] {
    if {[regexp {^-[a-z_]+$} $word]} {
      lappend flags $word
      set option [expr {[regexp {^-((rise|fall)_)?(from|to|through)$|^-group$} $word] ? $word : "objects"}]
      continue
    }
    set found [names $word]
    if {[llength $found]} {
      dict lappend objects $option {*}$found
    }
    set option objects
  }
  set objects [dict map {option found} $objects { lsort -unique $found }]
  return [list [lindex $words 0] [lsort -unique $flags] $objects]
}

# Keep the key and source line of a call made from the mode's file
proc ::views::record {command op} {
  variable sdc
  variable calls
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc} {
      set words [lreplace $command 0 0 [namespace tail [lindex $command 0]]]
      lappend calls [list [key $words] [dict get $frame line]]
      return
    }
  }
}

foreach kind $::views::kinds {
  trace add execution [namespace origin $kind] enter ::views::record
}

# Read the mode after the clock tree
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
foreach kind $::views::kinds {
  trace remove execution [namespace origin $kind] enter ::views::record
}

# Write the constraints as the timer holds them
file mkdir [file dirname $out]
set raw $out.raw
write_sdc -no_timestamp -digits 6 $raw
puts "views: $design $mode $corner constraints resolved, [llength $::views::calls] exceptions and derates recorded"

# Find the comments above a line of the mode's file
# They are the comment lines of the paragraph that holds the line, down to the line.
set channel [open $sdc]
set source_lines [split [read $channel] \n]
close $channel
proc ::views::reason {line} {
  set lines $::source_lines
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $lines $first-1]] ne ""} {
    incr first -1
  }
  set block {}
  foreach text [lrange $lines $first $line-1] {
    if {[string match #* [string trim $text]]} {
      lappend block [string trim $text]
    }
  }
  return $block
}

# Find the source lines of the calls behind a written command
# write_sdc may merge calls or split one by library, so a call counts when it has the same
# command and flags and shares objects with the written command under every option.
proc ::views::shares {objects other} {
  if {[lsort [dict keys $objects]] ne [lsort [dict keys $other]]} {
    return 0
  }
  dict for {option names} $objects {
    set shared 0
    foreach name [dict get $other $option] {
      if {$name in $names} {
        set shared 1
        break
      }
    }
    if {!$shared} {
      return 0
    }
  }
  return 1
}

proc ::views::sources {key} {
  variable calls
  lassign $key command flags objects
  set lines {}
  if {![dict size $objects]} {
    return {}
  }
  foreach call $calls {
    lassign $call called line
    lassign $called other_command other_flags other_objects
    if {$other_command eq $command && $other_flags eq $flags && [shares $objects $other_objects]} {
      lappend lines $line
    }
  }
  return [lsort -integer -unique $lines]
}

# Key a written command by running it with a recorder in place of the command
proc ::views::written_key {text} {
  set command [lindex [regexp -inline {^\S+} $text] 0]
  set ::views::last {}
  eval [regsub {^\S+} $text [list ::views::capture $command]]
  return $::views::last
}
proc ::views::capture {command args} {
  set ::views::last [key [list $command {*}$args]]
}

# Measure the mean clock arrival of each clock, for the header
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# Read the early and late clock arrival at a reference pin
proc ::views::arrival {clock pin} {
  variable arrivals
  if {![info exists arrivals($clock,$pin)]} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "views: no rising arrival of $clock at $pin:\n$text"
    }
    set arrivals($clock,$pin) [dict create min $early max $late]
  }
  return $arrivals($clock,$pin)
}

# Split the written file into commands
# write_sdc breaks long commands over lines, and its own comments are left out.
set channel [open $raw]
set commands {}
set text ""
foreach line [split [read $channel] \n] {
  if {$text eq "" && ([string match #* $line] || [string trim $line] eq "")} continue
  append text $line
  if {[string index $line end] eq "\\" || ![info complete $text]} {
    append text \n
    continue
  }
  if {$text ni $commands} {
    lappend commands $text
  }
  set text ""
}
close $channel
file delete $raw

# Turn each port delay into a number on the clock's own edge
# A reference pin moves the delay by the pin's arrival of the same kind, late for -max and
# early for -min, and an output delay counts it against the budget. Without a built tree the
# procedure names no pin, so every port delay must have one here.
set resolved {}
set references {}
foreach text $commands {
  if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $text -> direction budget options]} {
    lappend resolved $text
    continue
  }
  if {![regexp {^(.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $options -> before pin after]} {
    error "views: a port delay has no reference pin, so no clock arrival was measured:\n$text"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock] || [string match "* -clock_fall*" " $options"]} {
    error "views: a port delay has no rising clock edge to count from:\n$text"
  }
  dict set references $clock $pin 1

  # Split a delay that serves both kinds
  set kinds [lsearch -all -inline -regexp [split $before] {^-(min|max)$}]
  set both [expr {![llength $kinds]}]
  if {$both} {
    set kinds {-max -min}
  }

  foreach kind $kinds {
    set time [dict get [::views::arrival $clock $pin] [string range $kind 1 end]]
    set value [expr {$direction eq "input" ? $budget + $time : $budget - $time}]
    set options [expr {$both ? "$before $kind" : $before}]
    lappend resolved [format "set_%s_delay %.6f %s%s" $direction $value $options $after]
  }
}
set commands $resolved

# Write the header, then each command, with the reasons above the exceptions
set result [open $out.new w]
puts $result "# $design, $mode mode, $corner corner, constraints resolved on the final layout"
puts $result "# Generated by make views (flow/views_sdc.tcl, corner $corner) from $sdc; do not edit."
puts $result "# Clocks are propagated, for use after the clock tree. Times are in ps and loads in fF."
foreach clock [dict keys $references] {
  foreach pin [dict keys [dict get $references $clock]] {
    set times [::views::arrival $clock $pin]
    puts $result [format "# %s: mean arrival %.1f ps at the registers, and %.1f ps early and %.1f ps late at" \
      $clock [dict get $means $clock] [dict get $times min] [dict get $times max]]
    puts $result "#   $pin, the register nearest that mean."
  }
}
puts $result "# Each port delay is its budget plus that arrival for an input and minus it for an output, late for"
puts $result "# -max and early for -min, which is how the timer applies the reference pin of the sign-off procedure at this corner."
puts $result "# The timer counts a -clock delay from the ideal edge when the clock is propagated, so no"
puts $result "# set_clock_latency is written and the numbers hold only with propagated clocks."
puts $result ""
set unmatched {}
set shown {}
foreach text $commands {
  set command [lindex [regexp -inline {^\S+} $text] 0]

  # Name the driving cell without its library
  # Each corner's session then takes the cell from the library of that corner.
  if {$command eq "set_driving_cell"} {
    regsub {\s-library\s+\S+} $text "" text
  }

  set block {}
  if {$command in $::views::kinds} {
    set key [::views::written_key $text]
    set lines [::views::sources $key]
    if {![llength $lines] && [dict size [lindex $key 2]]} {
      lappend unmatched $text
    }
    foreach line $lines {
      foreach comment [::views::reason $line] {
        if {$comment ni $block} {
          lappend block $comment
        }
      }
    }
  }
  if {[llength $block] && $block ne $shown} {
    puts $result ""
    puts $result [join $block \n]
  }
  set shown $block
  puts $result $text
}
close $result
if {[llength $unmatched]} {
  error "views: no line of $sdc gave these exceptions:\n[join $unmatched \n]"
}
file rename -force $out.new $out
puts "views: $design $mode $corner constraints written to $out"

# Power of one window of the workload

if {$::env(CHECK_NETLISTS) ne ""} {
  source [file join [file dirname [info script]] load_flat.tcl]
} else {
  source [file join [file dirname [info script]] load_level.tcl]
}

# Read no constraints: a clock there would give every clock pin the full clock rate,
# gated or not, where the dump holds the rate that each pin really ran at.

# Give every clock pin a tree's slew on netlists that have no clock tree yet
# An unbuffered clock net has a slew of nanoseconds, which multiplies the internal power of the flops.
if {$::env(CHECK_CLOCK_SLEW) ne ""} {
  set_assigned_transition $::env(CHECK_CLOCK_SLEW) [get_pins -hierarchical -filter is_clock *]
}

# Report the window for each dumped scope
# The dump holds every net of each level, so read_vcd -nets gives each pin its net's activity.
set window $::env(CHECK_WINDOW)
set index 0
foreach scope $::env(CHECK_SCOPES) {
  read_vcd -scope $scope -nets -begin_time $::env(CHECK_FROM) -end_time $::env(CHECK_TO) $::env(CHECK_VCD)
  report_power -format json -digits 6 > $::env(CHECK_REPORT).$window.$index.json
  puts "idle-ratio: $window window of $scope reported"
  incr index
}

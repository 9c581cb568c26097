# Slack of a level from its hand-off views

set view_dir $::env(VIEW_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)
file delete $result

if {[catch {
  # Read the corner's libraries, then the level's own views
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $view_dir/$level.v
  link_design $level
  read_spef $view_dir/${level}_$corner.spef

  # Check that the corner's constraints name no internal pin in a port delay
  set sdc $view_dir/$level.$mode.$corner.sdc
  set channel [open $sdc]
  set referenced [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay .*-reference_pin}]
  close $channel
  if {[llength $referenced]} {
    error "[llength $referenced] port delays in $sdc count from a reference pin, such as:\n[lindex $referenced 0]"
  }

  # Read the written constraints and catch every message they raise
  # A line that the timer warns about may not apply, so any message fails the check.
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    error "the constraints raised messages:\n$messages"
  }

  # Check that every end is constrained
  sta::redirect_string_begin
  check_setup -verbose
  set unconstrained [string trim [sta::redirect_string_end]]
  if {$unconstrained ne ""} {
    error "check_setup is not clean:\n$unconstrained"
  }

  # Worst slack of the register and macro ends
  # Output ports and inferred gating checks are left out, since sign-off reports them as items
  # of their own.
  set channel [open $result.new w]
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
      if {[$end is_output_delay] || [$end is_gated_clock]} continue
      set worst $end
      break
    }
    if {$worst eq ""} {
      error "no $name path ends at a register or macro"
    }
    set slack [format %.6f [expr {[$worst slack] * 1e9}]]
    set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    puts "check-views: $level $mode $corner $name slack $slack ns, $path"
    puts $channel "$level\t$mode\t$corner\t$name\t$slack\t$path"
  }
  close $channel
  file rename -force $result.new $result
} message]} {
  puts "check-views: $level $mode $corner failed: $message"
  exit 1
}

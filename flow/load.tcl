# Views and settings

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source $::env(SETTINGS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# Count cells by threshold voltage
# Taps, fill and macros are left out of the shares.
proc report_cells {stage file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  array set count {R 0 L 0 SL 0}
  set area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      incr taps
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { incr count($flavor) }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set total [expr {$count(R) + $count(L) + $count(SL)}]
  set text [format "%s: %d cells, %.1f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, %d taps" $stage $total $area \
    [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(SL) / $total}] $taps]
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}

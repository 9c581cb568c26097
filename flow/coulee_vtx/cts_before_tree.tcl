# Engine top clock sinks before the tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the root clock gates to LVT
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $floorplan_root_gate_pattern [plain_name $inst]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} continue
  if {$flavor eq $cts_root_gate_flavor} continue
  set lvt [$db findMaster $stem$cts_root_gate_flavor]
  if {$lvt eq "NULL"} { error "cts: no master $stem$cts_root_gate_flavor for [plain_name $inst]" }
  $inst swapMaster $lvt
  incr swapped
}
puts "cts: $swapped root clock gates swapped to ${cts_root_gate_flavor}VT"

# Take the SRAM clock pins off the clock net
# Left on, the tree builder gives the SRAMs a tree of their own that arrives far ahead of
# the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_sram_masters} continue
  set pin [$inst findITerm $cts_sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "cts: SRAM [plain_name $inst] is not clocked by clk"
  }
  $pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins detached"

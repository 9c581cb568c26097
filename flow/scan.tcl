# Scan swap

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the test nets
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# Swap every DFFHQN for the SDFH of the same drive
# ASAP7 has no scan flop with a true output, and SDFH keeps the QN of DFFHQN, so the
# function is unchanged with SE low. The new cell takes the old name for the checks
# that pair registers by name.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![string match DFFHQN* [$old_master getName]]} continue
  set new_master [$db findMaster [string map {DFFHQN SDFH} [$old_master getName]]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create $block $new_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Open every tied clock gate in test mode
# Synthesis ties the test enable of inferred gates low. Tying it to test_mode lets shift
# reach every flop.
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set driver [driver_of $net]
  if {$net ne "NULL" && ($driver eq "" || ![string match TIE* [[$driver getMaster] getName]])} continue
  if {$net ne "NULL"} { $enable disconnect }
  $enable connect $test_mode
  incr gates
}
puts "scan: $gates clock gates opened by test_mode"

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

global_connect
report_cells scan $stage_dir/reports/scan.cells.rpt
write_db $stage_dir/scan.odb

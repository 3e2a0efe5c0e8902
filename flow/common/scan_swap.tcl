set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

proc scan_twin {db name} {
  if {![regexp {^DFFHQN(x\d+_.*)$} $name -> rest]} { return "" }
  return [$db findMaster SDFH$rest]
}

# SI stays open until the chains are stitched after global placement. A flop
# without a scan twin stops the flow, since every flop must be on a chain.
# The reset synchronizers' flops are the exception: they set and clear
# asynchronously, have no scan twin, and are bypassed in scan mode.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match DFF* $name]} continue
  if {[string match DFFASRHQN* $name]} {
    incr kept
    continue
  }
  set twin [scan_twin $db $name]
  if {$twin eq "" || $twin eq "NULL"} { error "scan_swap: [$inst getName] ($name) has no scan twin" }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops, $kept reset synchronizer flops kept"

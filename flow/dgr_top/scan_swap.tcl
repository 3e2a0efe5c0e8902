# The reset synchronizers' flops set and clear asynchronously and have no
# scan twin, and the specification keeps them off the chains. They are taken
# out while the common swap runs and put back with the same connections.

set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFASRHQN* [$master getName]]} continue
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  lappend held [list [$inst getName] $master $connections]
  odb::dbInst_destroy $inst
}

source [file join [file dirname [info script]] .. common scan_swap.tcl]

foreach flop $held {
  lassign $flop name master connections
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
}
puts "scan_swap: [llength $held] reset synchronizer flops kept off the chains"

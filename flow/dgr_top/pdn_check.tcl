# The obstructions that held the M5 straps to the spine go, so that
# signal routes may use M5 everywhere.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni {M5 M6}} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "pdn: $removed strap obstructions removed"

# every supply net in one piece from its M9 pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}

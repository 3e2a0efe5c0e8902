# Placement session on the hand-off abstract: the macro's LEF and Liberty
# are read with the kit's technology, the macro is instantiated and placed,
# and its pins are compared with the Liberty cell's.
foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_LIB VIEWS_MACRO VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "views place: $name is not set" }
}
set macro $::env(VIEWS_MACRO)
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} { error "views place: no master $macro in $::env(VIEWS_LEF)" }
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# a block of its own, with the macro placed off the origin
set chip [[ord::get_db] getChip]
if {$chip eq "NULL"} { set chip [odb::dbChip_create [ord::get_db]] }
set block [odb::dbBlock_create $chip readback]
$block setDieArea [odb::Rect [expr {round(0)}] 0 [expr {round(($width + 40) * $dbu)}] [expr {round(($height + 40) * $dbu)}]]
set inst [odb::dbInst_create $block $master u_macro]
$inst setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
$inst setOrient R0
$inst setPlacementStatus FIRM

# pins of the abstract against the Liberty cell
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
    continue
  }
  lappend lef_pins [$mterm getName]
}
set lib_pins {}
foreach pin [get_lib_pins */$macro/*] {
  set name [get_full_name $pin]
  set name [lindex [split $name /] end]
  if {[get_property $pin direction] ni {input output inout}} continue
  lappend lib_pins $name
}
set lef_pins [lsort -unique $lef_pins]
set lib_pins [lsort -unique $lib_pins]
set only_lef [lmap name $lef_pins { expr {$name in $lib_pins ? [continue] : $name} }]
set only_lib [lmap name $lib_pins { expr {$name in $lef_pins ? [continue] : $name} }]
set obstruction_layers {}
foreach box [$master getObstructions] { dict set obstruction_layers [[$box getTechLayer] getName] 1 }

set placed [$inst getBBox]
set report [open $::env(VIEWS_REPORT) w]
puts $report [format "%s: %.3f x %.3f um, placed at (%.3f, %.3f) %s, %s" $macro $width $height \
  [expr {[$placed xMin] / double($dbu)}] [expr {[$placed yMin] / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
puts $report "signal pins: [llength $lef_pins] in the LEF, [llength $lib_pins] in the Liberty"
puts $report "only in the LEF: [llength $only_lef] [lrange $only_lef 0 4]"
puts $report "only in the Liberty: [llength $only_lib] [lrange $only_lib 0 4]"
puts $report "supply pins on: [lsort [dict keys $supply_layers]]"
puts $report "obstructions on: [lsort -dictionary [dict keys $obstruction_layers]]"
set verdict [expr {[llength $lef_pins] > 0 && ![llength $only_lef] && ![llength $only_lib] && [dict size $supply_layers] ? "PASS" : "FAIL"}]
puts $report "views place $macro: $verdict"
close $report
puts [exec cat $::env(VIEWS_REPORT)]
if {$verdict ne "PASS"} { error "views place: $verdict, see $::env(VIEWS_REPORT)" }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set edge_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set band_top [[$block getCoreArea] yMax]

# Places run south from the north end of the east edge, on every second
# M4 track. M4 alone is used because the top flips rows 0 and 2, and no
# tile origin puts both M4 and M6 pins on the top's tracks in that case.
set places {}
set grid [$block findTrackGrid [$tech findLayer M4]]
set taken 0
foreach y [lsort -integer -decreasing [$grid getGridY]] {
  if {$y > $band_top} continue
  if {[incr taken] % 2} { lappend places [list $y M4] }
}

# clock and signal ports, buses kept in bit order
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set order {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in $clock_ports} continue
  set base [regsub {\[\d+\]$} $name {}]
  if {[dict exists $order $base]} { set rank [dict get $order $base] } else { set rank [dict size $order]; dict set order $base $rank }
  set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
  lappend ports [list $rank $bit $name]
}
set ports [lmap port [lsort -integer -index 1 $ports] { set port }]
set ports [lmap port [lsort -integer -index 0 $ports] { lindex $port 2 }]
if {[llength $clock_ports] != 1} { error "pins: expected one clock port, found [llength $clock_ports]" }

# clock in the middle of the band
set middle [expr {[llength $ports] / 2}]
set names [linsert $ports $middle [lindex $clock_ports 0]]
if {[llength $places] < [llength $names]} { error "pins: [llength $names] ports but only [llength $places] places" }

foreach name $names place [lrange $places 0 [llength $names]-1] {
  lassign $place y layer
  place_pin -pin_name $name -layer $layer -location [list $edge_x [expr {$y / double($dbu)}]] -force_to_die_boundary
}

set band_bottom [lindex $places [llength $names]-1 0]
puts "pins: [llength $names] pins on the east edge from y [expr {$band_top / double($dbu)}] to [expr {$band_bottom / double($dbu)}] um"

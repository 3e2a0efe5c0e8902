# guides of the flow's global route, or of a trial route of the placement
if {[info exists ::env(CONGESTION_GUIDES)]} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  set guides $::env(CONGESTION_GUIDES)
  set crossings_file $::env(REPORTS_DIR)/crossings_routed.txt
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
  set guides $::env(RESULTS_DIR)/3_congestion.guide
  write_guides $guides
  set crossings_file $::env(REPORTS_DIR)/crossings.txt
}

set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOORPLAN) tcl \
  --tile-lef $::env(TILE_LEF) --platform-dir $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cut lines: x in the middle of an inner tile along channels A and C, and in
# the middle of a SRAM column across each macro, where only M6 runs east-west
lassign [dict get $floorplan tile_size] tile_width tile_height
set crossings {}
dict for {name box} [dict get $floorplan keepouts] {
  if {![regexp {^channel_([ac])_(west|east)$} $name -> channel side]} continue
  lassign $box x0 y0 x1 y1
  set inner [dict get $floorplan tiles [format u_tile_%d_%d [expr {$channel eq "a" ? 1 : 3}] [expr {$side eq "west" ? 1 : 2}]]]
  set x [expr {[lindex $inner 0] + $tile_width / 2}]
  dict set crossings $name [list [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}] {M2 M4 M6}]
}
dict for {name place} [dict get $floorplan srams] {
  lassign $place x y
  set master [[$block findInst $name.u_macro] getMaster]
  set x [expr {round($x * $dbu) + [$master getWidth] / 2}]
  set y [expr {round($y * $dbu)}]
  dict set crossings over_$name [list $x $y [expr {$y + [$master getHeight]}] {M6}]
}
set layers {M2 M4 M6}

# nets whose guide on an east-west layer spans a cut line, against that layer's tracks in the crossing
set crossed {}
set guide_file [open $guides]
set net ""
while {[gets $guide_file line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && [lindex $words 0] ni {( )}} { set net [lindex $words 0]; continue }
  if {[llength $words] != 5} continue
  lassign $words gx0 gy0 gx1 gy1 layer
  if {$layer ni $layers} continue
  dict for {name cut} $crossings {
    lassign $cut x y0 y1 cut_layers
    if {$layer ni $cut_layers} continue
    if {$gx0 < $x && $gx1 > $x && $gy1 > $y0 && $gy0 < $y1} { dict set crossed $name $layer $net 1 }
  }
}
close $guide_file

set report [open $crossings_file w]
puts $report [format "%-16s %-5s %7s %7s %6s" crossing layer nets tracks use]
dict for {name cut} $crossings {
  lassign $cut x y0 y1 cut_layers
  set total_nets 0
  set total_tracks 0
  foreach layer $cut_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [llength [lmap y [$grid getGridY] { if {$y > $y0 && $y < $y1} { set y } else continue }]]
    set nets [expr {[dict exists $crossed $name $layer] ? [dict size [dict get $crossed $name $layer]] : 0}]
    incr total_nets $nets
    incr total_tracks $tracks
    puts $report [format "%-16s %-5s %7d %7d %5.0f%%" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
  puts $report [format "%-16s %-5s %7d %7d %5.0f%%" $name all $total_nets $total_tracks [expr {100.0 * $total_nets / $total_tracks}]]
}
close $report
puts [exec cat $crossings_file]

source [file join [file dirname [info script]] flat_session.tcl]

# Late arrival at every register clock pin of clk, with the constraints'
# derates, grouped by tile instance and the top's own registers. Macros'
# pins (SRAMs) are listed apart and count towards the skew.
set groups {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[regexp {^(u_tile_\d_\d)/} $name -> tile]} {
    set group $tile
  } elseif {[string match fakeram* [get_property $cell ref_name]]} {
    set group srams
  } else {
    set group top
  }
  dict lappend groups $group [get_property $pin arrival_max_rise]
}

set limit_insertion $::env(INSERTION_LIMIT)
set limit_skew $::env(SKEW_LIMIT)
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-12s %-6s %9s %8s %8s %8s %8s" group corner registers min mean max spread]
set all {}
foreach group [lsort [dict keys $groups]] {
  set arrivals [lsort -real [dict get $groups $group]]
  lappend all {*}$arrivals
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-12s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $group $flat_corner [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
set verdict [expr {$insertion <= $limit_insertion && $skew <= $limit_skew ? "PASS" : "FAIL"}]
puts $report [format "compute domain %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s): %s" \
  $flat_corner $insertion $limit_insertion $skew $limit_skew $verdict]
close $report
if {$verdict ne "PASS"} { error "clock insertion: $verdict at $flat_corner, see $::env(FLAT_REPORT)" }

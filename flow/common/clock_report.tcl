source [file join [file dirname [info script]] timing_session.tcl]

set report [open $::env(REPORT_FILE) w]
puts $report "clock tree of $::env(DESIGN_NAME) at $::env(REPORT_STAGE), corner $session_corner, [file tail $::env(REPORT_SDC)]"
puts $report "latency from the clock pin to register clock pins, late arrivals with the constraints' derates (ps)"
puts $report [format "%-8s %8s %8s %8s %8s %8s" clock registers min mean max spread]

set problems 0
if {[llength [all_clocks]] == 0} {
  puts $report "no clock"
  incr problems
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    puts $report "$name: no register clock pin"
    incr problems
    continue
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $name [llength $arrivals] $low \
    [expr {$total / [llength $arrivals]}] $high [expr {$high - $low}]]
}
close $report

# worst skew between registers joined by a path, with uncertainty and CRPR
set report [open $::env(REPORT_FILE) a]
puts $report ""
close $report
report_clock_skew -setup -digits 1 >> $::env(REPORT_FILE)
report_clock_skew -hold -digits 1 >> $::env(REPORT_FILE)

if {$problems} { error "clock report: $problems problems, see $::env(REPORT_FILE)" }

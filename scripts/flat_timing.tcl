source [file join [file dirname [info script]] flat_session.tcl]

set mode $::env(FLAT_MODE)
set setup [worst_slack -max]
set hold [worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f  %s" $mode $flat_corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min] $verdict]
close $report

# worst path of each kind, named by the tile instance or level it starts and ends in
proc flat_place {pin} {
  if {[$pin is_top_level_port]} { return port }
  if {[regexp {^(u_tile_\d_\d)/} [get_full_name $pin] -> tile]} { return $tile }
  return top
}
set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
set listing [open $paths w]
foreach side {max min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} { error "flat timing: no $side path in mode $mode at $flat_corner" }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts $listing [format "worst %s %.1f ps: %s (%s) to %s (%s)" $side [get_property $worst slack] \
    [get_full_name $start] [flat_place $start] [get_full_name $end] [flat_place $end]]
}
close $listing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -format end >> $paths

if {$verdict ne "PASS"} { error "flat timing: negative slack in mode $mode at $flat_corner, see $::env(FLAT_REPORT)" }

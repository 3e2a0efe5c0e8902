source [file join [file dirname [info script]] flat_session.tcl]

set mode $::env(FLAT_MODE)
set setup [worst_slack -max]
set hold [worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f  %s" $mode $flat_corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min] $verdict]
close $report

set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -format end >> $paths

if {$verdict ne "PASS"} { error "flat timing: negative slack in mode $mode at $flat_corner, see $::env(FLAT_REPORT)" }

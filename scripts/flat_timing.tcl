source [file join [file dirname [info script]] flat_session.tcl]

set mode $::env(FLAT_MODE)
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f" $mode $flat_corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report

set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -format end >> $paths

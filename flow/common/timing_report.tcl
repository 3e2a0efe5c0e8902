source [file join [file dirname [info script]] timing_session.tcl]

with_output_to_variable slews { report_check_types -max_slew -violators }
with_output_to_variable caps { report_check_types -max_capacitance -violators }
with_output_to_variable fanouts { report_check_types -max_fanout -violators }

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-6s %9.1f %10.1f %9.1f %10.1f %6d %6d %6d" $::env(REPORT_MODE) $session_corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
  [regexp -all -line {VIOLATED} $slews] [regexp -all -line {VIOLATED} $caps] [regexp -all -line {VIOLATED} $fanouts]]
close $report

set paths [file rootname $::env(REPORT_FILE)]_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths

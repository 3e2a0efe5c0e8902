# Worst setup and hold of the change's paths at one corner: into each
# spare flop and read bit that the list connects, and through each tapped
# net, on release 1.4's routed top or the ECO's
source [file join [file dirname [info script]] .. common timing_session.tcl]

proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc worst {kind args} {
  set paths [find_timing_paths {*}$args -path_delay $kind]
  if {[llength $paths] == 0} { return "-" }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

set report [open $::env(REPORT_FILE) w]
puts $report "paths of the change, $::env(REPORT_STAGE), corner $session_corner"
puts $report [format "%-44s %9s %9s" "through or into" setup hold]
set list_file [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $list_file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[lindex $words 0] eq "tap"} {
    set net [get_nets -quiet [layout_name [lindex $words 1]]]
    if {$net eq ""} { error "paths: no net [lindex $words 1]" }
    puts $report [format "%-44s %9s %9s" [lindex $words 1] [worst max -through $net] [worst min -through $net]]
  }
  if {[lindex $words 0] eq "connect" && [lindex $words 2] eq "D"} {
    set pin [get_pins -quiet [layout_name [lindex $words 1]]/D]
    if {$pin eq ""} { error "paths: no pin [lindex $words 1]/D" }
    puts $report [format "%-44s %9s %9s" [lindex $words 1]/D [worst max -to $pin] [worst min -to $pin]]
  }
}
close $list_file
close $report

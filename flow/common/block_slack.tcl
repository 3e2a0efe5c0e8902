# Worst setup and hold slack into the registers of each named block of the
# top (BLOCK_PREFIXES), where a metal-only fix most often falls
source [file join [file dirname [info script]] timing_session.tcl]

set report [open $::env(REPORT_FILE) w]
puts $report "block slack of $::env(DESIGN_NAME) at $::env(REPORT_STAGE), corner $session_corner, [file tail $::env(REPORT_SDC)]"
puts $report [format "%-14s %9s %9s %8s %8s %8s  %s" block setup hold D ">=150ps" ">=370ps" "worst setup endpoint"]
foreach prefix $::env(BLOCK_PREFIXES) {
  set pins {}
  foreach reg [all_registers -edge_triggered] {
    # flat names keep the hierarchy as escaped dots
    if {[string match ${prefix}.* [string map {\\ {}} [get_full_name $reg]]]} {
      # the functional data input
      foreach pin [get_pins -of_objects $reg -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]]} { lappend pins $pin }
      }
    }
  }
  if {![llength $pins]} { error "block_slack: no register pins under $prefix" }
  set setup [lindex [find_timing_paths -to $pins -path_delay max] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min] 0]
  if {$setup eq "" || $hold eq ""} { error "block_slack: no timed path into $prefix" }
  # data pins with room for the cells of a planned fix: about 150 ps of gates,
  # or 370 ps with the hold buffers (specification, Release 1.3)
  set room150 0
  set room370 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack >= 150} { incr room150 }
    if {$slack >= 370} { incr room370 }
  }
  puts $report [format "%-14s %9.1f %9.1f %8d %8d %8d  %s" $prefix [get_property $setup slack] [get_property $hold slack] \
    [llength $pins] $room150 $room370 [get_full_name [get_property $setup endpoint]]]
}
close $report

source [file join [file dirname [info script]] flat_session.tcl]

# Worst setup and hold slack at each port of every tile's accumulator file,
# in the block's context. Read ports 0 and 1 share one packed register, port
# p in the upper or lower half; read port 2 is the drain register; write
# port p fills the entries of parity p, data and clock gate.
proc slack_of {pins} {
  set setup ""
  set hold ""
  set worst ""
  set untimed 0
  foreach pin $pins {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      incr untimed
      continue
    }
    if {$setup eq "" || $late < $setup} { set setup $late; set worst [get_full_name $pin] }
    if {$hold eq "" || $early < $hold} { set hold $early }
  }
  return [list $setup $hold $worst $untimed]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "accumulator file of each tile in dgr_top, corner $flat_corner, [file tail $::env(FLAT_SDC)]"
puts $report [format "%-12s %-8s %6s %9s %9s" tile port pins setup hold]
set problems 0
set worst_setup ""
set worst_hold ""
foreach tile $flat_tiles {
  set ports {}
  set read_bits {}
  foreach pin [get_pins -quiet $tile/accfile.read_value*/D] {
    regexp {read_value\\?\[(\d+)} [get_full_name $pin] -> bit
    lappend read_bits [list $bit $pin]
  }
  set width [expr {[llength $read_bits] / 2}]
  foreach item $read_bits {
    lassign $item bit pin
    dict lappend ports "read [expr {$bit / $width}]" $pin
  }
  foreach pin [get_pins -quiet $tile/accfile.drain_value*/D] { dict lappend ports "read 2" $pin }
  foreach pin [concat [get_pins -quiet $tile/accfile.file_entry*/D] [get_pins -quiet $tile/accfile.file_entry*/ENA]] {
    regexp {file_entry\\?\[(\d+)} [get_full_name $pin] -> entry
    dict lappend ports "write [expr {$entry % 2}]" $pin
  }
  foreach port {"read 0" "read 1" "read 2" "write 0" "write 1"} {
    if {![dict exists $ports $port]} {
      puts $report "$tile $port: no pin found"
      incr problems
      continue
    }
    set pins [dict get $ports $port]
    lassign [slack_of $pins] setup hold worst untimed
    if {$untimed || $setup eq ""} {
      puts $report "$tile $port: $untimed of [llength $pins] pins not timed"
      incr problems
      continue
    }
    puts $report [format "%-12s %-8s %6d %9.1f %9.1f" $tile $port [llength $pins] $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
}
set verdict [expr {$problems == 0 && $worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
puts $report [format "accumulator files %s: worst setup %s ps, worst hold %s ps, %d problems: %s" \
  $flat_corner $worst_setup $worst_hold $problems $verdict]
close $report
if {$verdict ne "PASS"} { error "accfile in the block: $verdict at $flat_corner, see $::env(FLAT_REPORT)" }

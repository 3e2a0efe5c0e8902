# Timing session on the hand-off netlist, SPEF and constraints, with the
# tiles and SRAMs by their Liberty, one corner.
foreach name {VIEWS_LIBS VIEWS_TOP VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "views timing: $name is not set" }
}
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics are listed. Only tie cells and outputs that
# drive nothing (the phase-increment table's unused bits) may lack them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted 0
set missing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} { incr counted }
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} { incr missing; continue }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads && ![string match *TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { incr missing }
  }
}
if {$counted != 2} { error "views timing: the annotation report was not read" }
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set setup [worst_slack -max]
set hold [worst_slack -min]

set report [open $::env(VIEWS_REPORT) w]
puts $report "netlist [file tail $::env(VIEWS_NETLIST)], parasitics [file tail $::env(VIEWS_SPEF)], constraints [file tail $::env(VIEWS_SDC)]"
puts $report [string trim $annotation]
puts $report "drivers without parasitics that have loads and are no tie cell: $missing"
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
puts $report "unconstrained endpoints: [expr {[string trim $unconstrained] eq "" ? "none" : [string trim $unconstrained]}]"
set verdict [expr {$missing == 0 && $setup >= 0 && $hold >= 0 && [string trim $unconstrained] eq "" ? "PASS" : "FAIL"}]
puts $report "views timing: $verdict"
close $report
puts [exec cat $::env(VIEWS_REPORT)]
if {$verdict ne "PASS"} { error "views timing: $verdict, see $::env(VIEWS_REPORT)" }

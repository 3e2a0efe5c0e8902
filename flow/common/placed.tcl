source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
set out $::env(WORK_HOME)
write_def $out/${name}_placed.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $out/${name}_placed.v

# slow-corner setup with the placed wires
set report [open $out/${name}_timing_placed.txt w]
puts $report "setup at the slow corner, placed, [file tail $::env(PLACED_SDC)]"
puts $report "wns [worst_slack -max -corner slow] tns [total_negative_slack -max -corner slow]"
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out/${name}_timing_placed.txt
report_checks -corner slow -path_delay max -group_path_count 400 -format end >> $out/${name}_timing_placed.txt

# flow checks
set problems {}
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} { lappend problems "constraints:\n$setup" }
with_output_to_variable placement { check_placement -verbose }
if {[string match "*violation*" $placement]} { lappend problems "placement:\n$placement" }
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set checks [open $out/${name}_checks_placed.txt w]
puts $checks [expr {[llength $problems] ? [join $problems \n] : "no problems"}]
close $checks
if {[llength $problems]} { error "placed: [llength $problems] problems, see $out/${name}_checks_placed.txt" }

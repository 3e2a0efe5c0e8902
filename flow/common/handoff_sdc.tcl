# The port budgets follow the routed tree, so each mode's constraints are
# written out resolved, for a reader without this repository.
if {[llength $::env(CORNERS)] != 1} { error "hand-off constraints: give exactly one corner, not '$::env(CORNERS)'" }

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
if {[llength [all_clocks]] == 0} { error "hand-off constraints: no clock in $::env(HANDOFF_MODE_SDC)" }
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

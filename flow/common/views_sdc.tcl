# The flow's constraints as the floorplan stage writes them, here on a
# routed database that carries no constraints of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_FLOW_SDC)
if {[llength [all_clocks]] == 0} { error "views constraints: no clock in $::env(VIEWS_FLOW_SDC)" }
write_sdc -no_timestamp $::env(VIEWS_SDC)

# One corner a session, as sign-off times them. A routed stage reads the
# parasitics that its final report extracted.
if {[llength $::env(CORNERS)] != 1} { error "timing session: give exactly one corner, not '$::env(CORNERS)'" }
set session_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {[string match 6_* $::env(REPORT_STAGE)]} {
  set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
  if {![file exists $spef]} { error "timing session: no parasitics $spef" }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

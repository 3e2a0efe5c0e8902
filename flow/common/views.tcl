# One corner a session: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold at the top.
if {[llength $::env(CORNERS)] != 1} { error "views: give exactly one corner, not '$::env(CORNERS)'" }
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_STAGE).odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed level is timed with its tree and extracted wires
if {[string match 6_* $::env(VIEWS_STAGE)]} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $view_corner $::env(VIEWS_DIR)/${name}_$view_corner.lib
if {$view_corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef }

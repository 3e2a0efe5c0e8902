# Hold ECO on the routed database. The port budgets count from the
# registers' mean clock arrival in each mode, which the flow's common
# constraints do not see and which moves a little between the tree's repair
# and the routed database, so an input path can meet hold at the tree and
# miss at sign-off. Each mode's constraints are read on the routed tree,
# shift first since the functional mode's reset exceptions are wider, and
# every path under the hold margin is repaired and routed again
# incrementally.
# routed wires extracted, new nets estimated from their guides
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
set margin $::env(ROUTE_ECO_HOLD_MARGIN)
set buffers_before [llength [get_cells -quiet hold*]]

foreach mode {shift func} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  read_sdc $::env(ROUTE_ECO_SDC_DIR)/dgr_top_$mode.sdc
  set_propagated_clock [all_clocks]
  set before [worst_slack -min]
  puts [format "route_eco: %s, worst hold %.1f ps, margin %s ps" $mode $before $margin]
  if {$before < $margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# back to the flow's own constraints for the rest of the stage
unset_case_analysis [get_ports {scan_en scan_mode}]
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

set added [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
if {$added > 0} {
  detailed_placement
}
global_route -end_incremental
puts [format "route_eco: %d hold buffers added" $added]
if {$added > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

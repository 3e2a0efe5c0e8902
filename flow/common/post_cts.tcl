# Read the constraints again now that the tree is built: the port budgets
# then count from the registers' mean clock arrival. The flow's own timing
# repair after the tree is skipped, so it runs here on these constraints.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

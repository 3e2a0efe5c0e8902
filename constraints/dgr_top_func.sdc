# Functional mode: scan shift is off and the reset synchronizers are in use.
# The flow reads the common file alone after the clock tree, with scan_en
# free, so that shift paths get hold repair too.
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

source constraints/dgr_top_common.sdc

# Resets, asserted asynchronously in this mode. The flow reads the common
# file alone and keeps their hold checks, so that the synchronizers'
# removal and the scan bypass into the reset pipes get hold repair.
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

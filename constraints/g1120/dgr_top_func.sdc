# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

source constraints/g1120/dgr_top_common.sdc

# Resets, asserted asynchronously in this mode. The flow keeps their hold
# checks, so that the synchronizers' removal gets hold repair.
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

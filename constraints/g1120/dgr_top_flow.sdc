# Constraints of the flow, from synthesis to routing: the functional mode
# with the resets' hold checks kept, so that the synchronizers' removal gets
# hold repair. The routing ECO reads each mode's own file on the routed tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/g1120/dgr_top_common.sdc

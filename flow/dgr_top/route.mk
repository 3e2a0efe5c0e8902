# routing ECO on the routed database
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_eco.tcl

# final report and GDS: the tiles' own GDS is merged in, and the kit's SRAMs have none
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(TOP_ROOT)/build/dgr_tile/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

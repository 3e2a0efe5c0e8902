# the tiles' scan enable, two tiles a buffer, before global routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/scan_enable.tcl

# hold ECO on the routed database, before fill
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_eco.tcl
# the stage clears HOLD_SLACK_MARGIN, so the hook gets its own copy
export ROUTE_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_ECO_SDC_DIR = $(TOP_ROOT)/constraints/g1120

# final report and GDS: the tiles' own GDS is merged in, and the kit's SRAMs have none
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(TOP_ROOT)/build/dgr_tile_g1120/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export FLOW_CONSTRAINTS = $(TOP_ROOT)/constraints/g1120/dgr_top_flow.sdc

# SLVT buffers, as in the tile's own tree, so that the trunk and the tile's
# tree move alike from the slow to the fast corner and the skew between the
# tiles' flops and the top's stays the same at both.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Repair margins. Flat timing reads hold inside a block 4 to 6 ps worse
# than the block alone, and the top's paths into the tiles end there.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8


# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(DESIGN_DIR)/../../constraints/g1120/dgr_tile_common.sdc
export POST_CTS_TCL = $(DESIGN_DIR)/../common/post_cts.tcl

# SLVT buffers only. The tree builder otherwise takes RVT ones, which put
# the latest register at 209 ps at the slow corner, against 181 ps with
# these. The gated branches set the depth, since the RTL's ICGx1 drives
# its entry through two more levels.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Repair margins. Flat timing of the top reads hold inside a tile 4 to 6 ps
# worse than the tile alone, and the margin keeps that much in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

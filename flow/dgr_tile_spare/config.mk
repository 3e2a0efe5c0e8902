# Release 1.3 tile: release 1.2's settings, with spare groups created after
# global placement and protected after the tree
include $(dir $(DESIGN_CONFIG))../dgr_tile_g1120/config.mk

export SPARE_PLAN = $(DESIGN_DIR)/spares.txt
export SPARE_STITCH_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/spares_place.tcl
export SPARE_POST_CTS_TCL = $(DESIGN_DIR)/../common/post_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/spares_post_cts.tcl

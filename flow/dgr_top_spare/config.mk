# Release 1.3 top: release 1.2's settings against the spare tile's views,
# with spare groups created in the spine strip after global placement and
# protected after the tree
TILE_VIEWS ?= $(abspath $(dir $(DESIGN_CONFIG))../..)/build/dgr_tile_spare/views
include $(dir $(DESIGN_CONFIG))../dgr_top_g1120/config.mk

GRADE_DIR := $(TOP_ROOT)/flow/dgr_top_g1120
export FOOTPRINT_TCL = $(GRADE_DIR)/pins.tcl
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/scan_enable.tcl

# spares, then the top's stitching
export SPARE_PLAN = $(DESIGN_DIR)/spares.txt
export SPARE_STITCH_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/common/spares_place.tcl
export SPARE_POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/spares_post_cts.tcl

# the spare tile's GDS
export ADDITIONAL_GDS = $(TOP_ROOT)/build/dgr_tile_spare/results/6_final.gds

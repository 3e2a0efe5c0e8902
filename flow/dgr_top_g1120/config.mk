# Release 1.2 top: the release's settings, with the grade's tile views and
# the constraints at 893 ps. The release's scripts stay in flow/dgr_top, and
# only the stage settings that differ stand here.
TILE_VIEWS ?= $(abspath $(dir $(DESIGN_CONFIG))../..)/build/dgr_tile_g1120/views
include $(dir $(DESIGN_CONFIG))../dgr_top/config.mk

TOP_DIR := $(TOP_ROOT)/flow/dgr_top

# pins of release 1.0's abstract
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export TOP_PIN_LEF = $(TOP_ROOT)/build/dgr_top/views/dgr_top.lef

# Release 1.2 tile: the release's settings, with the constraints at 893 ps
# and release 1.0's outline, which the grade's LEF must keep
include $(dir $(DESIGN_CONFIG))../dgr_tile/config.mk

export PDN_TCL = $(DESIGN_DIR)/../dgr_tile/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../dgr_tile/pins.tcl

export DESIGN_NAME = dgr_tile
export DESIGN_NICKNAME = dgr_tile
export PLATFORM = asap7

# libraries, LVT first so that taps, ties and hold buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical, for the views alone
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform assigns this list outright, so it is set with override.
# DFFHQx4 has no scan twin, and the scan flops and clock gates come only
# from the scan script and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan: outline.py derives the outline into this include
include $(WORK_HOME)/outline.mk
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# scan chains, each a triple of clock, scan input and scan output
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]

# clock tree and the repairs after it, kept apart so that a change there
# builds again from the clock tree and not from the floorplan
include $(dir $(DESIGN_CONFIG))cts.mk

export DESIGN_NAME = dgr_top
export DESIGN_NICKNAME = dgr_top
export PLATFORM = asap7

# hardened tile and the kit's SRAMs
TOP_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_ROOT := $(abspath $(TOP_DIR)/../..)
TILE_VIEWS ?= $(TOP_ROOT)/build/dgr_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/dgr_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/dgr_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/dgr_tile_fast.lib
TILE_TYP_LIB ?= $(TILE_VIEWS)/dgr_tile_typ.lib
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)

# libraries: LVT first, so taps, ties and hold buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)
# typical, for the hand-off views alone
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_TYP_LIB)

# The platform assigns this list outright, so it is set with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan: outline, macros and rows follow from the tile and SRAM sizes
export TOP_FLOORPLAN = $(TOP_DIR)/floorplan.py
export DIE_AREA = $(shell $(PYTHON_EXE) $(TOP_FLOORPLAN) die --tile-lef $(TILE_LEF) --platform-dir $(PLATFORM_DIR))
export CORE_AREA = $(shell $(PYTHON_EXE) $(TOP_FLOORPLAN) core --tile-lef $(TILE_LEF) --platform-dir $(PLATFORM_DIR))
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/../common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
# the macros' halo is the SRAM halo of floorplan.py; the stock 10 um would take half of the strip's rows
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Slew and capacitance repair, here and in every later stage, aims 20% under
# the limits. Sign-off's extraction read 369 ps at the slow corner, against
# the 320 ps limit, on a BUFx2 of the scan_en tree that the flow had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan: the tiles' chains are joined in the RTL; chains 8 and 9 are the top's own
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk scan_in[8] scan_out[8] cfg_clk scan_in[9] scan_out[9]

# clock tree and the repairs after it
include $(TOP_DIR)/cts.mk

# routing, its ECO, the final report and the GDS
include $(TOP_DIR)/route.mk

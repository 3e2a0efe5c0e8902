# Top: synthesis with the tiles as hardened cells (tools/top.mk), floorplan, placement and their checks.

TOP := dgr_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DEF := $(TOP_BUILD)/$(TOP)_placed.def
TILE_VIEWS ?= $(BUILD)/dgr_tile/views

dgr_top_FLOORPLAN_INPUTS := flow/dgr_top/config.mk flow/dgr_top/floorplan.py flow/dgr_top/macros.tcl \
	flow/dgr_top/pins.tcl flow/dgr_top/pdn.tcl flow/dgr_top/pdn_check.tcl flow/dgr_top/scan_swap.tcl \
	flow/common/scan_swap.tcl $(TILE_VIEWS)/dgr_tile.lef
dgr_top_PLACE_INPUTS := flow/dgr_top/scan_stitch.tcl flow/common/scan_stitch.tcl
dgr_top_REPORT_SDC := constraints/dgr_top_func.sdc
$(eval $(call pnr_rules,$(TOP)))

.PHONY: top-synth top-floorplan top-place top-early top-congestion top-picture
top-synth: $(BUILD)/synth/$(TOP)/$(TOP).v
top-floorplan: $(TOP)-pnr-floorplan
top-place: $(TOP)-pnr-detail-place

top-early: top-place
	signoff run signoff/$(TOP).toml -D tile_views=$(TILE_VIEWS) --early $(TOP_DEF)

# global route of the placed top, for the load on the channels and gaps
top-congestion: top-place
	$(dgr_top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dgr_top/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

top-picture: top-place
	PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$(TOP_BUILD)/$(TOP)_placed.png \
	PICTURE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x128.lef fakeram_256x64.lef) $(TILE_VIEWS)/dgr_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS) -log $(TOP_BUILD)/logs/picture.log flow/dgr_top/picture.tcl

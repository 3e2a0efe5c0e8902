TOP := dgr_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DEF := $(TOP_BUILD)/$(TOP)_placed.def
TILE_VIEWS ?= $(BUILD)/dgr_tile/views

# the tiles and SRAMs stay cells of their slow views
dgr_top_MACRO_SLOW_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib $(TILE_VIEWS)/dgr_tile_slow.lib
$(eval $(call synth_rules,$(TOP),$(TOP),))

dgr_top_FLOORPLAN_INPUTS := flow/dgr_top/config.mk flow/dgr_top/floorplan.py flow/dgr_top/macros.tcl \
	flow/dgr_top/pins.tcl flow/dgr_top/pdn.tcl flow/dgr_top/pdn_check.tcl flow/dgr_top/fastroute.tcl \
	flow/common/scan_swap.tcl $(TILE_VIEWS)/dgr_tile.lef
dgr_top_PLACE_INPUTS := flow/dgr_top/scan_stitch.tcl flow/common/scan_stitch.tcl
dgr_top_REPORT_SDC := constraints/dgr_top_func.sdc
dgr_top_CTS_INPUTS := flow/dgr_top/cts.mk flow/dgr_top/pre_cts.tcl flow/dgr_top/post_cts.tcl flow/common/post_cts.tcl \
	constraints/dgr_top_common.sdc constraints/dgr_top_flow.sdc
dgr_top_ROUTE_INPUTS := flow/dgr_top/route.mk flow/dgr_top/route_eco.tcl constraints/dgr_top_func.sdc constraints/dgr_top_shift.sdc
dgr_top_FINAL_INPUTS := flow/dgr_top/route.mk flow/dgr_top/final_report.tcl $(BUILD)/dgr_tile/results/6_final.gds
dgr_top_VIEWS_STAGE := 6_final
$(eval $(call pnr_rules,$(TOP)))

.PHONY: top-synth top-floorplan top-place top-early top-congestion top-picture
top-synth: $(BUILD)/synth/$(TOP)/$(TOP).v
top-floorplan: $(TOP)-pnr-floorplan
top-place: $(TOP)-pnr-detail-place

.PHONY: top-cts top-global-route top-route top-final
top-cts: $(TOP)-pnr-cts
top-global-route: $(TOP)-pnr-global-route
top-route: $(TOP)-pnr-route
top-final: $(TOP)-pnr-final

top-early: top-place
	signoff run signoff/$(TOP).toml -D tile_views=$(TILE_VIEWS) --early $(TOP_DEF)

# global route of the placed top, for the load on the channels and gaps
top-congestion: top-place
	$(dgr_top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dgr_top/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	fakeram_256x128.lef fakeram_256x64.lef) $(TILE_VIEWS)/dgr_tile.lef

.PHONY: top-routed-picture
top-routed-picture: top-final
	PICTURE_DEF=$(TOP_BUILD)/results/6_final.def PICTURE_PNG=$(TOP_BUILD)/$(TOP)_routed.png PICTURE_LEFS="$(TOP_LEFS)" \
	PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS) -log $(TOP_BUILD)/logs/routed_picture.log flow/common/picture.tcl

top-picture: top-place
	PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$(TOP_BUILD)/$(TOP)_placed.png \
	PICTURE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x128.lef fakeram_256x64.lef) $(TILE_VIEWS)/dgr_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS) -log $(TOP_BUILD)/logs/picture.log flow/dgr_top/picture.tcl

# load on the channels and gaps after the flow's own global route
.PHONY: top-crossings
top-crossings: top-global-route
	$(dgr_top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dgr_top/congestion.tcl RUN_LOG_NAME_STEM=5_crossings \
	  CONGESTION_GUIDES=$(TOP_BUILD)/results/route.guide

# Routed reports: flat timing of every mode, and the clock's insertion delay
# and skew down to every flop, tiles included. Each corner and mode is a
# session of its own (about five minutes), and the sessions run side by side.
TOP_DATABASE := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SRAM_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib
TOP_SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_TILE_DATABASE := $(BUILD)/dgr_tile/results
TOP_SDC_DIR := constraints
TOP_FLAT = FLAT_TOP_NETLIST=$(TOP_DATABASE)/6_final.v FLAT_TOP_SPEF=$(TOP_DATABASE)/6_final.spef \
	FLAT_TILE_NETLIST=$(TOP_TILE_DATABASE)/6_final.v FLAT_TILE_SPEF=$(TOP_TILE_DATABASE)/6_final.spef
top_flat_libs = libs="$(SLOW_LIBS) $(TOP_SRAM_LIBS)"; [ $$corner = slow ] || libs="$(FAST_LIBS) $(TOP_SRAM_LIBS)"
top_flat_wait = failed=0; for job in $$jobs; do wait $$job || failed=1; done; [ $$failed = 0 ]

# Flat timing counts the port budgets from the register that a session of
# the top alone, with the tiles as macros by their Liberty, takes as its
# reference, as sign-off does. That session runs first and writes the
# register and its arrival, and the report sets sign-off's slacks beside the
# flat ones (corners SS and FF in its run).
top_flat_reference = $(TOP_FLAT) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC_DIR)/$(TOP)_$$mode.sdc \
	FLAT_LEFS="$(TOP_LEFS)" FLAT_TILE_LIB=$(TILE_VIEWS)/dgr_tile_$$corner.lib \
	FLAT_PORT_REFERENCE=$(TOP_REPORTS)/port_reference_$${mode}_$$corner.txt
top_flat_signoff = FLAT_SIGNOFF_RUN=$(TOP_SIGNOFF_RUN) FLAT_SIGNOFF_CORNER=$$([ $$corner = slow ] && echo SS || echo FF)

# fewer modes at a time where cores are short
TOP_FLAT_MODES ?= func shift

.PHONY: top-flat-timing top-insertion top-check top-outline
top-flat-timing:
	mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	rm -f $(foreach mode,$(TOP_FLAT_MODES),$(TOP_REPORTS)/flat_$(mode)_*.txt $(TOP_REPORTS)/port_reference_$(mode)_*.txt)
	jobs=""; for mode in $(TOP_FLAT_MODES); do for corner in slow fast; do \
	  $(top_flat_libs); \
	  { $(top_flat_reference) openroad -no_init -no_splash -exit -threads 1 scripts/port_reference.tcl \
	      > $(TOP_LOGS)/port_reference_$${mode}_$$corner.log 2>&1 && \
	    $(top_flat_reference) $(top_flat_signoff) FLAT_MODE=$$mode FLAT_REPORT=$(TOP_REPORTS)/flat_$${mode}_$$corner.txt \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(TOP_LOGS)/flat_$${mode}_$$corner.log 2>&1; } & jobs="$$jobs $$!"; \
	done; done; $(top_flat_wait) || { cat $(TOP_REPORTS)/flat_*_*[wt].txt 2>/dev/null; \
	  grep -h "^Error\|^\[ERROR" $(TOP_LOGS)/port_reference_*.log $(TOP_LOGS)/flat_*.log; exit 1; }
	@printf '%-6s %-6s %9s %10s %9s %10s  %s\n' mode corner setup setup_tns hold hold_tns verdict
	@cat $(foreach mode,$(TOP_FLAT_MODES),$(foreach corner,slow fast,$(TOP_REPORTS)/flat_$(mode)_$(corner).txt))

# the specification's 595 ps of insertion delay and 100 ps of skew
top-insertion:
	mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	jobs=""; for corner in slow fast; do \
	  $(top_flat_libs); \
	  $(TOP_FLAT) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC_DIR)/$(TOP)_func.sdc \
	    INSERTION_LIMIT=595 SKEW_LIMIT=100 FLAT_REPORT=$(TOP_REPORTS)/insertion_$$corner.txt \
	    sta -no_splash -exit scripts/clock_insertion.tcl > $(TOP_LOGS)/insertion_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; $(top_flat_wait) || { grep -h "^Error" $(TOP_LOGS)/insertion_*.log; exit 1; }
	@cat $(TOP_REPORTS)/insertion_slow.txt $(TOP_REPORTS)/insertion_fast.txt

# channel widths and the SLVT share of the routed top and tile
top-check:
	$(PYTHON) scripts/channels.py --def $(TOP_BUILD)/results/6_final.def --tile-lef $(TILE_VIEWS)/dgr_tile.lef \
	  --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
	$(PYTHON) scripts/slvt_share.py $(TOP_BUILD)/results/6_final.v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/dgr_tile/results/6_final.v

# a near-square block: the long side at most 1.1 times the short one
top-outline:
	$(PYTHON) scripts/outline.py --def $(TOP_BUILD)/results/6_final.def --aspect-limit 1.1

# macro slots, pin edges and supply layers of the floorplan
.PHONY: top-floorplan-check
top-floorplan-check: top-floorplan
	$(dgr_top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/floorplan_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/$(TOP)_floorplan.def --config flow/$(TOP)/config.mk

# load of M6 per global-route cell, where the tile buses cross the SRAM columns
.PHONY: top-congestion-map
top-congestion-map: top-global-route
	$(PYTHON_EXE) scripts/congestion_map.py --guides $(TOP_BUILD)/results/route.guide --def $(TOP_DEF) \
	  --lef $(TILE_VIEWS)/dgr_tile.lef $(TOP_SRAM_LEFS) --layer M6 --png $(TOP_BUILD)/$(TOP)_congestion_m6.png

# static drop at the SRAMs' supply pins, from the top's sign-off run
.PHONY: top-ir-columns
TOP_SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)
top-ir-columns:
	$(PYTHON) scripts/ir_columns.py --ir-dir $(TOP_SIGNOFF_RUN)/ir --limit-pct 2.0

# sign-off's feed points, one bump per rail every 50 um on the nearest M9 strap
.PHONY: bump-sources
bump-sources: top-floorplan-check
	for config in signoff/$(TOP).toml signoff/$(TOP)_eco1.toml; do \
	  $(PYTHON) scripts/bump_sources.py --def $(TOP_BUILD)/$(TOP)_floorplan.def --config $$config || exit 1; \
	done

# accumulator-file ports of every tile instance, in the block's context
.PHONY: top-accfile
top-accfile:
	mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	jobs=""; for corner in slow fast; do \
	  $(top_flat_libs); \
	  $(TOP_FLAT) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC_DIR)/$(TOP)_func.sdc \
	    FLAT_REPORT=$(TOP_REPORTS)/accfile_$$corner.txt \
	    sta -no_splash -exit scripts/accfile_block.tcl > $(TOP_LOGS)/accfile_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; $(top_flat_wait) || { grep -h "^Error" $(TOP_LOGS)/accfile_*.log; exit 1; }
	@cat $(TOP_REPORTS)/accfile_slow.txt $(TOP_REPORTS)/accfile_fast.txt

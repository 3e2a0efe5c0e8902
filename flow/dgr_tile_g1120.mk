# Release 1.2: the tile at 893 ps, from the release sources, on release
# 1.0's outline
GTILE := dgr_tile_g1120
GTILE_BUILD := $(BUILD)/$(GTILE)
GTILE_DEF := $(GTILE_BUILD)/$(TILE)_placed.def

$(eval $(call synth_rules,$(GTILE),$(GTILE),))

dgr_tile_g1120_FLOORPLAN_INPUTS := flow/dgr_tile/config.mk flow/$(GTILE)/config.mk $(GTILE_BUILD)/outline.mk \
	flow/dgr_tile/pdn.tcl flow/dgr_tile/pins.tcl flow/common/dont_use.tcl flow/common/scan_swap.tcl \
	constraints/g1120/dgr_tile_common.sdc
dgr_tile_g1120_PLACE_INPUTS := flow/common/scan_stitch.tcl
dgr_tile_g1120_REPORT_SDC := constraints/g1120/dgr_tile_func.sdc
dgr_tile_g1120_CTS_INPUTS := flow/$(GTILE)/cts.mk flow/common/post_cts.tcl constraints/g1120/dgr_tile_common.sdc
dgr_tile_g1120_VIEWS_STAGE := 6_final
$(eval $(call pnr_rules,$(GTILE)))
$(eval $(call lec_rules,$(GTILE),$(GTILE_BUILD)/$(TILE)_placed.v,scan_out,scan_en=0))

# release 1.0's outline, whatever the grade's netlist
$(GTILE_BUILD)/outline.mk: $(TILE_BUILD)/outline.mk
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
$(GTILE)-pnr-floorplan: $(GTILE_BUILD)/outline.mk

.PHONY: g1120-tile-synth g1120-tile-place g1120-tile-detail-place g1120-tile-cts g1120-tile-global-route g1120-tile-final
g1120-tile-synth: $(BUILD)/synth/$(GTILE)/$(GTILE).v
g1120-tile-place: $(GTILE)-pnr-place
g1120-tile-detail-place: $(GTILE)-pnr-detail-place
g1120-tile-cts: $(GTILE)-pnr-cts
g1120-tile-global-route: $(GTILE)-pnr-global-route
g1120-tile-final: $(GTILE)-pnr-final

.PHONY: g1120-tile-equiv g1120-tile-early g1120-tile-check g1120-tile-picture g1120-tile-views
g1120-tile-equiv: g1120-tile-detail-place
	$(MAKE) --no-print-directory $(GTILE)-lec

g1120-tile-early: g1120-tile-detail-place
	signoff run signoff/$(GTILE).toml --early $(GTILE_DEF) -j $(THREADS) --out $(BUILD)/signoff/early_$(GTILE)

.PHONY: g1120-tile-function
g1120-tile-function:
	signoff run signoff/$(GTILE).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(GTILE)

# the starting utilization of the grade's netlist in release 1.0's outline
g1120-tile-check: g1120-tile-detail-place
	$(PYTHON) scripts/check_floorplan.py --def $(GTILE_DEF) --config flow/$(TILE)/config.mk $(GTILE_BUILD)/outline.mk \
	  --synth-area $(BUILD)/synth/$(GTILE)/results.txt --lef $(TILE_CELL_LEFS) --band-length 20.2
	$(PYTHON) scripts/slvt_share.py $(GTILE_BUILD)/$(TILE)_placed.v

g1120-tile-picture: g1120-tile-detail-place
	PICTURE_DEF=$(GTILE_DEF) PICTURE_PNG=$(GTILE_BUILD)/$(GTILE)_placed.png \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(GTILE_BUILD)/logs/picture.log flow/common/picture.tcl
g1120-tile-views: $(GTILE)-pnr-views

# routed reports, each corner in a session of its own
GTILE_REPORTS := $(GTILE_BUILD)/reports
GTILE_REPORT_RUN = $(dgr_tile_g1120_ORFS) run REPORT_STAGE=6_final

.PHONY: g1120-tile-routed-picture g1120-tile-timing g1120-tile-clock g1120-tile-accfile g1120-tile-reports
g1120-tile-routed-picture: g1120-tile-final
	PICTURE_DEF=$(GTILE_BUILD)/results/6_final.def PICTURE_PNG=$(GTILE_BUILD)/$(GTILE)_routed.png PICTURE_WIDTH=280 \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(GTILE_BUILD)/logs/routed_picture.log flow/common/picture.tcl

g1120-tile-timing: g1120-tile-final
	for mode in func shift; do for corner in slow fast; do \
	  $(GTILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    CORNERS=$$corner REPORT_MODE=$$mode REPORT_SDC=$(ROOT)/constraints/g1120/$(TILE)_$$mode.sdc \
	    REPORT_FILE=$(GTILE_REPORTS)/timing_$${mode}_$$corner.txt || exit 1; \
	done; done
	@printf '%-8s %-6s %9s %10s %9s %10s %6s %6s %6s\n' mode corner setup setup_tns hold hold_tns slew cap fanout
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(GTILE_REPORTS)/timing_$(mode)_$(corner).txt))

g1120-tile-clock: g1120-tile-final
	for corner in slow fast; do \
	  $(GTILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner CORNERS=$$corner \
	    REPORT_SDC=$(ROOT)/constraints/g1120/$(TILE)_func.sdc REPORT_FILE=$(GTILE_REPORTS)/clock_$$corner.txt || exit 1; \
	  sed -n 3,4p $(GTILE_REPORTS)/clock_$$corner.txt; \
	done

g1120-tile-accfile: g1120-tile-final
	for corner in slow fast; do \
	  $(GTILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/$(TILE)/accfile_report.tcl RUN_LOG_NAME_STEM=accfile_$$corner CORNERS=$$corner \
	    REPORT_SDC=$(ROOT)/constraints/g1120/$(TILE)_func.sdc ACCFILE_PREFIX=accfile REPORT_FILE=$(GTILE_REPORTS)/accfile_$$corner.txt || exit 1; \
	  cat $(GTILE_REPORTS)/accfile_$$corner.txt; \
	done

g1120-tile-reports: g1120-tile-timing g1120-tile-clock g1120-tile-accfile

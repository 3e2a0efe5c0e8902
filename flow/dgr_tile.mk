TILE := dgr_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_DEF := $(TILE_BUILD)/$(TILE)_placed.def
TILE_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(eval $(call synth_rules,$(TILE),$(TILE),))
$(foreach channels,2 4 6,$(eval $(call synth_rules,$(TILE),$(TILE)_channels$(channels),DGR_CHANNELS=$(channels))))

dgr_tile_FLOORPLAN_INPUTS := flow/dgr_tile/config.mk $(TILE_BUILD)/outline.mk flow/dgr_tile/pdn.tcl \
	flow/dgr_tile/pins.tcl flow/common/dont_use.tcl flow/common/scan_swap.tcl constraints/dgr_tile_common.sdc
dgr_tile_PLACE_INPUTS := flow/common/scan_stitch.tcl
dgr_tile_REPORT_SDC := constraints/dgr_tile_func.sdc
dgr_tile_CTS_INPUTS := flow/dgr_tile/cts.mk flow/common/post_cts.tcl constraints/dgr_tile_common.sdc
dgr_tile_VIEWS_STAGE := 6_final
$(eval $(call pnr_rules,$(TILE)))
$(eval $(call lec_rules,$(TILE),$(TILE_BUILD)/$(TILE)_placed.v,scan_out,scan_en=0))

# outline from the block height and the synthesized area
$(TILE_BUILD)/outline.mk: flow/$(TILE)/outline.py flow/dgr_top/floorplan.py $(BUILD)/synth/$(TILE)/$(TILE).v
	mkdir -p $(@D)
	$(PYTHON) flow/$(TILE)/outline.py --platform-dir $(FLOW_HOME)/platforms/asap7 \
	  --synth-results $(BUILD)/synth/$(TILE)/results.txt > $@.new && mv $@.new $@
	@cat $@
$(TILE)-pnr-floorplan: $(TILE_BUILD)/outline.mk

.PHONY: tile-synth tile-synth-channels tile-floorplan tile-place tile-detail-place
tile-synth: $(BUILD)/synth/$(TILE)/$(TILE).v
tile-synth-channels: $(foreach channels,2 4 6,$(BUILD)/synth/$(TILE)_channels$(channels)/$(TILE).v)
tile-floorplan: $(TILE)-pnr-floorplan
tile-place: $(TILE)-pnr-place
tile-detail-place: $(TILE)-pnr-detail-place

.PHONY: tile-cts tile-global-route tile-route tile-final
tile-cts: $(TILE)-pnr-cts
tile-global-route: $(TILE)-pnr-global-route
tile-route: $(TILE)-pnr-route
tile-final: $(TILE)-pnr-final

.PHONY: tile-equiv tile-early tile-check tile-picture tile-views
tile-equiv: tile-detail-place
	$(MAKE) --no-print-directory $(TILE)-lec

tile-early: tile-detail-place
	signoff run signoff/$(TILE).toml --early $(TILE_DEF) -j $(THREADS)

# 210 pins on every second M4 track, 0.096 um apart, take 20.06 um
tile-check: tile-detail-place
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_DEF) --config flow/$(TILE)/config.mk $(TILE_BUILD)/outline.mk \
	  --synth-area $(BUILD)/synth/$(TILE)/results.txt --lef $(TILE_CELL_LEFS) --band-length 20.2
	$(PYTHON) scripts/slvt_share.py $(TILE_BUILD)/$(TILE)_placed.v

tile-picture: tile-detail-place
	PICTURE_DEF=$(TILE_DEF) PICTURE_PNG=$(TILE_BUILD)/$(TILE)_placed.png \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(TILE_BUILD)/logs/picture.log flow/common/picture.tcl
tile-views: $(TILE)-pnr-views

# routed reports: timing of every mode, clock tree and accumulator file, each corner in a session of its own
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_REPORT_RUN = $(dgr_tile_ORFS) run REPORT_STAGE=6_final

.PHONY: tile-routed-picture tile-timing tile-clock tile-accfile tile-reports
tile-routed-picture: tile-final
	PICTURE_DEF=$(TILE_BUILD)/results/6_final.def PICTURE_PNG=$(TILE_BUILD)/$(TILE)_routed.png PICTURE_WIDTH=280 \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(TILE_BUILD)/logs/routed_picture.log flow/common/picture.tcl

tile-timing: tile-final
	for mode in func shift; do for corner in slow fast; do \
	  $(TILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    CORNERS=$$corner REPORT_MODE=$$mode REPORT_SDC=$(ROOT)/constraints/$(TILE)_$$mode.sdc \
	    REPORT_FILE=$(TILE_REPORTS)/timing_$${mode}_$$corner.txt || exit 1; \
	done; done
	@printf '%-8s %-6s %9s %10s %9s %10s %6s %6s %6s\n' mode corner setup setup_tns hold hold_tns slew cap fanout
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_REPORTS)/timing_$(mode)_$(corner).txt))

tile-clock: tile-final
	for corner in slow fast; do \
	  $(TILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner CORNERS=$$corner \
	    REPORT_SDC=$(ROOT)/constraints/$(TILE)_func.sdc REPORT_FILE=$(TILE_REPORTS)/clock_$$corner.txt || exit 1; \
	  sed -n 3,4p $(TILE_REPORTS)/clock_$$corner.txt; \
	done

tile-accfile: tile-final
	for corner in slow fast; do \
	  $(TILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/$(TILE)/accfile_report.tcl RUN_LOG_NAME_STEM=accfile_$$corner CORNERS=$$corner \
	    REPORT_SDC=$(ROOT)/constraints/$(TILE)_func.sdc ACCFILE_PREFIX=accfile REPORT_FILE=$(TILE_REPORTS)/accfile_$$corner.txt || exit 1; \
	  cat $(TILE_REPORTS)/accfile_$$corner.txt; \
	done

tile-reports: tile-timing tile-clock tile-accfile

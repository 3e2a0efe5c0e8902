# Release 1.3: release 1.2's tile netlist laid out again with spare groups,
# on release 1.0's outline
STILE := dgr_tile_spare
STILE_BUILD := $(BUILD)/$(STILE)
STILE_DEF := $(STILE_BUILD)/$(TILE)_placed.def
STILE_SYNTH := $(BUILD)/synth/$(STILE)

# release 1.2's synthesized netlist, with the stages that equivalence reads
$(STILE_SYNTH)/$(STILE).v: $(BUILD)/synth/$(GTILE)/$(GTILE).v
	mkdir -p $(@D)
	rsync -rc --delete --exclude '$(GTILE).v' $(BUILD)/synth/$(GTILE)/ $(@D)/
	cmp -s $< $@ || cp $< $@

dgr_tile_spare_FLOORPLAN_INPUTS := $(filter-out $(GTILE_BUILD)/outline.mk,$(dgr_tile_g1120_FLOORPLAN_INPUTS)) $(STILE_BUILD)/outline.mk flow/$(STILE)/config.mk
dgr_tile_spare_PLACE_INPUTS := flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spares_place.tcl flow/$(STILE)/spares.txt
dgr_tile_spare_REPORT_SDC := constraints/g1120/dgr_tile_func.sdc
dgr_tile_spare_CTS_INPUTS := $(dgr_tile_g1120_CTS_INPUTS) flow/$(STILE)/cts.mk flow/common/spares_post_cts.tcl
dgr_tile_spare_VIEWS_STAGE := 6_final
$(eval $(call pnr_rules,$(STILE)))
$(eval $(call lec_rules,$(STILE),$(STILE_BUILD)/$(TILE)_placed.v,scan_out,scan_en=0))

$(STILE_BUILD)/outline.mk: $(TILE_BUILD)/outline.mk
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
$(STILE)-pnr-floorplan: $(STILE_BUILD)/outline.mk

.PHONY: spare-tile-place spare-tile-detail-place spare-tile-cts spare-tile-global-route spare-tile-final
spare-tile-place: $(STILE)-pnr-place
spare-tile-detail-place: $(STILE)-pnr-detail-place
spare-tile-cts: $(STILE)-pnr-cts
spare-tile-global-route: $(STILE)-pnr-global-route
spare-tile-final: $(STILE)-pnr-final

# the fixes mapped onto one spare group, timed at the slow and fast corners
.PHONY: spare-fixes
spare-fixes:
	for corner in SS FF; do \
	  echo "corner $$corner"; SPARE_FIXES_CORNER=$$corner $(PNR_EXE) -exit -no_splash scripts/spare_fixes.tcl || exit 1; \
	done

.PHONY: spare-tile-equiv spare-tile-early spare-tile-check spare-tile-picture spare-tile-views
spare-tile-equiv: spare-tile-detail-place
	$(MAKE) --no-print-directory $(STILE)-lec

spare-tile-early: spare-tile-detail-place
	signoff run signoff/$(STILE).toml --early $(STILE_DEF) -j $(THREADS) --out $(BUILD)/signoff/early_$(STILE)

.PHONY: spare-tile-function
spare-tile-function:
	signoff run signoff/$(STILE).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(STILE)

# the starting utilization of the grade's netlist in release 1.0's outline
spare-tile-check: spare-tile-detail-place
	$(PYTHON) scripts/check_floorplan.py --def $(STILE_DEF) --config flow/$(TILE)/config.mk $(STILE_BUILD)/outline.mk \
	  --synth-area $(STILE_SYNTH)/results.txt --lef $(TILE_CELL_LEFS) --band-length 20.2 --spare-prefix spare_g
	$(PYTHON) scripts/slvt_share.py $(STILE_BUILD)/$(TILE)_placed.v

spare-tile-picture: spare-tile-detail-place
	PICTURE_DEF=$(STILE_DEF) PICTURE_PNG=$(STILE_BUILD)/$(STILE)_placed.png \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(STILE_BUILD)/logs/picture.log flow/common/picture.tcl
spare-tile-views: $(STILE)-pnr-views

# routed reports, each corner in a session of its own
STILE_REPORTS := $(STILE_BUILD)/reports
STILE_REPORT_RUN = $(dgr_tile_spare_ORFS) run REPORT_STAGE=6_final

.PHONY: spare-tile-routed-picture spare-tile-timing spare-tile-clock spare-tile-accfile spare-tile-reports
spare-tile-routed-picture: spare-tile-final
	PICTURE_DEF=$(STILE_BUILD)/results/6_final.def PICTURE_PNG=$(STILE_BUILD)/$(STILE)_routed.png PICTURE_WIDTH=280 PICTURE_DIE=1 \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(STILE_BUILD)/logs/routed_picture.log flow/common/picture.tcl
	$(PYTHON) scripts/mark_picture.py --png $(STILE_BUILD)/$(STILE)_routed.png --def $(STILE_BUILD)/results/6_final.def \
	  --lef $(TILE_CELL_LEFS) --min-size 4

spare-tile-timing: spare-tile-final
	for mode in func shift; do for corner in slow fast; do \
	  $(STILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    CORNERS=$$corner REPORT_MODE=$$mode REPORT_SDC=$(ROOT)/constraints/g1120/$(TILE)_$$mode.sdc \
	    REPORT_FILE=$(STILE_REPORTS)/timing_$${mode}_$$corner.txt || exit 1; \
	done; done
	@printf '%-8s %-6s %9s %10s %9s %10s %6s %6s %6s\n' mode corner setup setup_tns hold hold_tns slew cap fanout
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(STILE_REPORTS)/timing_$(mode)_$(corner).txt))

spare-tile-clock: spare-tile-final
	for corner in slow fast; do \
	  $(STILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner CORNERS=$$corner \
	    REPORT_SDC=$(ROOT)/constraints/g1120/$(TILE)_func.sdc REPORT_FILE=$(STILE_REPORTS)/clock_$$corner.txt || exit 1; \
	  sed -n 3,4p $(STILE_REPORTS)/clock_$$corner.txt; \
	done

spare-tile-accfile: spare-tile-final
	for corner in slow fast; do \
	  $(STILE_REPORT_RUN) RUN_SCRIPT=$(ROOT)/flow/$(TILE)/accfile_report.tcl RUN_LOG_NAME_STEM=accfile_$$corner CORNERS=$$corner \
	    REPORT_SDC=$(ROOT)/constraints/g1120/$(TILE)_func.sdc ACCFILE_PREFIX=accfile REPORT_FILE=$(STILE_REPORTS)/accfile_$$corner.txt || exit 1; \
	  cat $(STILE_REPORTS)/accfile_$$corner.txt; \
	done

spare-tile-reports: spare-tile-timing spare-tile-clock spare-tile-accfile

# the spare check on the placed tile, before the tree
.PHONY: spare-check-tile-placed
spare-check-tile-placed: spare-tile-detail-place
	$(MAKE) --no-print-directory spare-check-tile SPARE_TILE_DEF=$(STILE_DEF)

# Release 1.3: the project's own checks on the spare base's routed databases, and
# the hand-off views of both spare levels
STOP_RESULTS := $(STOP_BUILD)/results
STOP_REPORTS := $(STOP_BUILD)/reports
STOP_SIGNOFF_RUN := $(BUILD)/signoff/$(STOP)
SPARE_HANDOFF := $(BUILD)/views_spare

.PHONY: spare-top-routed-picture spare-floorplan-check spare-top-check spare-top-outline spare-ir-columns
spare-top-routed-picture:
	PICTURE_DEF=$(STOP_RESULTS)/6_final.def PICTURE_PNG=$(STOP_BUILD)/$(STOP)_routed.png \
	PICTURE_LEFS="$(subst $(TILE_VIEWS),$(STILE_VIEWS),$(TOP_LEFS))" PICTURE_WIDTH=600 PICTURE_DIE=1 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(STOP_BUILD)/logs/routed_picture.log flow/common/picture.tcl
	$(PYTHON) scripts/mark_picture.py --png $(STOP_BUILD)/$(STOP)_routed.png --def $(STOP_RESULTS)/6_final.def \
	  --lef $(TILE_CELL_LEFS) --min-size 6

spare-floorplan-check:
	$(PYTHON) scripts/check_top_floorplan.py --def $(STOP_RESULTS)/6_final.def --config flow/$(TOP)/config.mk

spare-top-check:
	$(PYTHON) scripts/channels.py --def $(STOP_RESULTS)/6_final.def --tile-lef $(STILE_VIEWS)/dgr_tile.lef \
	  --sram-lef $(TOP_SRAM_LEFS)
	$(PYTHON) scripts/slvt_share.py $(STOP_RESULTS)/6_final.v
	$(PYTHON) scripts/slvt_share.py $(STILE_BUILD)/results/6_final.v

spare-top-outline:
	$(PYTHON) scripts/outline.py --def $(STOP_RESULTS)/6_final.def --aspect-limit 1.1

spare-ir-columns:
	$(MAKE) --no-print-directory top-ir-columns TOP_SIGNOFF_RUN=$(STOP_SIGNOFF_RUN)

# scan shift through every chain of both routed netlists, and the
# four-state reset check, on release 1.2's RTL
.PHONY: spare-scan-shift-tile spare-scan-shift-top spare-xcheck
spare-scan-shift-tile:
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(STILE_BUILD)/results/6_final.v \
	  SCAN_TILE_OUT=$(STILE_BUILD)/verif/scan

spare-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TILE_NETLIST=$(STILE_BUILD)/results/6_final.v \
	  SCAN_TOP_NETLIST=$(STOP_RESULTS)/6_final.v SCAN_TOP_OUT=$(STOP_BUILD)/verif/scan

# The RTL is release 1.2's, so the check runs on the grade's copy.
spare-xcheck: g1120-sources
	$(call xcheck_run,$(GTOP),dgr_xcheck_top_tb,$(patsubst $(ROOT)/%,%,$(GTOP_SRC)),$(STOP))

# Hand-off views of both spare levels, made as those of release 1.0
.PHONY: spare-views spare-views-check spare-views-compare
spare-views: spare-tile-views
	$(MAKE) --no-print-directory spare-top-final
	$(MAKE) --no-print-directory $(STOP)-pnr-views
	for level in $(TILE) $(TOP); do \
	  work=$(STILE_BUILD); [ $$level = $(TILE) ] || work=$(STOP_BUILD); \
	  mkdir -p $(SPARE_HANDOFF)/$$level && \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$${level}_spare/config.mk \
	      WORK_HOME=$$work RESULTS_DIR=$$work/results LOG_DIR=$$work/logs REPORTS_DIR=$$work/reports OBJECTS_DIR=$$work/objects \
	      OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl \
	      RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow HANDOFF_MODE_SDC=$(ROOT)/constraints/g1120/$${level}_$$mode.sdc \
	      HANDOFF_SDC=$(SPARE_HANDOFF)/$$level/$${level}_$$mode.sdc || exit 1; \
	  done; \
	  cp $$work/results/6_final.gds $(SPARE_HANDOFF)/$$level/$$level.gds && \
	  cp $$work/results/6_final.v $(SPARE_HANDOFF)/$$level/$$level.v && \
	  cp $$work/results/6_final.spef $(SPARE_HANDOFF)/$$level/$$level.spef && \
	  cp $$work/views/$$level.lef $$work/views/$${level}_{slow,typ,fast}.lib $(SPARE_HANDOFF)/$$level/ || exit 1; \
	done
	cd $(SPARE_HANDOFF) && find . -type f ! -name SHA256SUMS ! -path './check/*' | sort | xargs sha256sum > SHA256SUMS
	@cat $(SPARE_HANDOFF)/SHA256SUMS

# Read-back of the spare base's views, then their comparison with release 1.0's:
# each level's abstract must be the same, and the timing views' changes are
# listed by corner
spare-views-check:
	@failed=""; \
	$(MAKE) --no-print-directory views-check HANDOFF=$(SPARE_HANDOFF) || failed="$$failed read-back"; \
	$(MAKE) --no-print-directory spare-views-compare || failed="$$failed comparison"; \
	if [ -n "$$failed" ]; then echo "spare-views-check: failed:$$failed"; exit 1; fi

spare-views-compare:
	for level in $(TILE) $(TOP); do \
	  $(PYTHON) scripts/compare_views.py --lef $(HANDOFF)/$$level/$$level.lef $(SPARE_HANDOFF)/$$level/$$level.lef \
	    $(foreach corner,slow typ fast,--lib $(corner) $(HANDOFF)/$$level/$${level}_$(corner).lib $(SPARE_HANDOFF)/$$level/$${level}_$(corner).lib) \
	    --tolerance-ps $(VIEWS_TIME_TOLERANCE_PS) --names "release 1.0" "release 1.3" || exit 1; \
	done

# sign-off of both spare levels
.PHONY: signoff-spare-tile signoff-spare-top
signoff-spare-tile:
	signoff run signoff/$(STILE).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(STILE)

signoff-spare-top:
	signoff run signoff/$(STOP).toml -j $(THREADS) --record --out $(STOP_SIGNOFF_RUN)

# flat timing of both modes, insertion delay and skew, and the accumulator
# file of every tile instance, on the spare base's databases and constraints
.PHONY: spare-flat-timing spare-insertion spare-accfile
spare-flat-timing spare-insertion spare-accfile: spare-%:
	$(MAKE) --no-print-directory top-$* TOP_DATABASE=$(STOP_RESULTS) TOP_REPORTS=$(STOP_REPORTS) TOP_LOGS=$(STOP_BUILD)/logs \
	  TOP_TILE_DATABASE=$(STILE_BUILD)/results TILE_VIEWS=$(STILE_VIEWS) TOP_SDC_DIR=constraints/g1120 TOP_SIGNOFF_RUN=$(STOP_SIGNOFF_RUN)

# worst slack into the register block, the sequencer and the output link,
# where the spare groups are denser, at both corners
SPARE_BLOCKS := u_regs u_sequencer u_link_out
.PHONY: spare-block-slack
spare-block-slack:
	for corner in slow fast; do \
	  $(dgr_top_spare_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/common/block_slack.tcl RUN_LOG_NAME_STEM=block_slack_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc BLOCK_PREFIXES="$(SPARE_BLOCKS)" \
	    REPORT_FILE=$(STOP_REPORTS)/block_slack_$$corner.txt || exit 1; \
	  cat $(STOP_REPORTS)/block_slack_$$corner.txt; \
	done

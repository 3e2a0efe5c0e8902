# Release 1.2: the project's own checks on the grade's routed databases, and
# the hand-off views of both grade levels
GTOP_RESULTS := $(GTOP_BUILD)/results
G1120_PERIOD_NS := 0.893
GTOP_REPORTS := $(GTOP_BUILD)/reports
GTOP_SIGNOFF_RUN := $(BUILD)/signoff/$(GTOP)
G1120_HANDOFF := $(BUILD)/views_g1120

.PHONY: g1120-top-routed-picture g1120-floorplan-check g1120-top-check g1120-top-outline g1120-ir-columns
g1120-top-routed-picture:
	PICTURE_DEF=$(GTOP_RESULTS)/6_final.def PICTURE_PNG=$(GTOP_BUILD)/$(GTOP)_routed.png \
	PICTURE_LEFS="$(subst $(TILE_VIEWS),$(GTILE_VIEWS),$(TOP_LEFS))" PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(GTOP_BUILD)/logs/routed_picture.log flow/common/picture.tcl

g1120-floorplan-check:
	$(PYTHON) scripts/check_top_floorplan.py --def $(GTOP_RESULTS)/6_final.def --config flow/$(TOP)/config.mk

g1120-top-check:
	$(PYTHON) scripts/channels.py --def $(GTOP_RESULTS)/6_final.def --tile-lef $(GTILE_VIEWS)/dgr_tile.lef \
	  --sram-lef $(TOP_SRAM_LEFS)
	$(PYTHON) scripts/slvt_share.py $(GTOP_RESULTS)/6_final.v
	$(PYTHON) scripts/slvt_share.py $(GTILE_BUILD)/results/6_final.v

g1120-top-outline:
	$(PYTHON) scripts/outline.py --def $(GTOP_RESULTS)/6_final.def --aspect-limit 1.1

g1120-ir-columns:
	$(MAKE) --no-print-directory top-ir-columns TOP_SIGNOFF_RUN=$(GTOP_SIGNOFF_RUN)

# scan shift through every chain of both routed netlists, and the
# four-state reset check of the grade's copy of the sources
.PHONY: g1120-scan-shift-tile g1120-scan-shift-top g1120-xcheck
g1120-scan-shift-tile:
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(GTILE_BUILD)/results/6_final.v \
	  SCAN_TILE_OUT=$(GTILE_BUILD)/verif/scan

g1120-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TILE_NETLIST=$(GTILE_BUILD)/results/6_final.v \
	  SCAN_TOP_NETLIST=$(GTOP_RESULTS)/6_final.v SCAN_TOP_OUT=$(GTOP_BUILD)/verif/scan

g1120-xcheck: g1120-sources
	$(call xcheck_run,$(GTOP),dgr_xcheck_top_tb,$(patsubst $(ROOT)/%,%,$(GTOP_SRC)),$(GTOP))

# Hand-off views of both grade levels, made as those of release 1.0
.PHONY: g1120-views g1120-views-check g1120-views-compare
g1120-views: g1120-tile-views
	$(MAKE) --no-print-directory g1120-top-final
	$(MAKE) --no-print-directory $(GTOP)-pnr-views
	for level in $(TILE) $(TOP); do \
	  work=$(GTILE_BUILD); [ $$level = $(TILE) ] || work=$(GTOP_BUILD); \
	  mkdir -p $(G1120_HANDOFF)/$$level && \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$${level}_g1120/config.mk \
	      WORK_HOME=$$work RESULTS_DIR=$$work/results LOG_DIR=$$work/logs REPORTS_DIR=$$work/reports OBJECTS_DIR=$$work/objects \
	      OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl \
	      RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow HANDOFF_MODE_SDC=$(ROOT)/constraints/g1120/$${level}_$$mode.sdc \
	      HANDOFF_SDC=$(G1120_HANDOFF)/$$level/$${level}_$$mode.sdc || exit 1; \
	  done; \
	  cp $$work/results/6_final.gds $(G1120_HANDOFF)/$$level/$$level.gds && \
	  cp $$work/results/6_final.v $(G1120_HANDOFF)/$$level/$$level.v && \
	  cp $$work/results/6_final.spef $(G1120_HANDOFF)/$$level/$$level.spef && \
	  cp $$work/views/$$level.lef $$work/views/$${level}_{slow,typ,fast}.lib $(G1120_HANDOFF)/$$level/ || exit 1; \
	done
	cd $(G1120_HANDOFF) && find . -type f ! -name SHA256SUMS ! -path './check/*' | sort | xargs sha256sum > SHA256SUMS
	@cat $(G1120_HANDOFF)/SHA256SUMS

# Read-back of the grade's views, then their comparison with release 1.0's:
# each level's abstract must be the same, and the timing views' changes are
# listed by corner
g1120-views-check:
	@failed=""; \
	$(MAKE) --no-print-directory views-check HANDOFF=$(G1120_HANDOFF) || failed="$$failed read-back"; \
	$(MAKE) --no-print-directory g1120-views-compare || failed="$$failed comparison"; \
	if [ -n "$$failed" ]; then echo "g1120-views-check: failed:$$failed"; exit 1; fi

g1120-views-compare:
	for level in $(TILE) $(TOP); do \
	  $(PYTHON) scripts/compare_views.py --lef $(HANDOFF)/$$level/$$level.lef $(G1120_HANDOFF)/$$level/$$level.lef \
	    $(foreach corner,slow typ fast,--lib $(corner) $(HANDOFF)/$$level/$${level}_$(corner).lib $(G1120_HANDOFF)/$$level/$${level}_$(corner).lib) \
	    --tolerance-ps $(VIEWS_TIME_TOLERANCE_PS) --names "release 1.0" "release 1.2" || exit 1; \
	done

# sign-off of both grade levels
.PHONY: signoff-g1120-tile signoff-g1120-top
signoff-g1120-tile:
	signoff run signoff/$(GTILE).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(GTILE)

signoff-g1120-top:
	signoff run signoff/$(GTOP).toml -j $(THREADS) --record --out $(GTOP_SIGNOFF_RUN)

# flat timing of both modes, insertion delay and skew, and the accumulator
# file of every tile instance, on the grade's databases and constraints
.PHONY: g1120-flat-timing g1120-insertion g1120-accfile
g1120-flat-timing g1120-insertion g1120-accfile: g1120-%:
	$(MAKE) --no-print-directory top-$* TOP_DATABASE=$(GTOP_RESULTS) TOP_REPORTS=$(GTOP_REPORTS) TOP_LOGS=$(GTOP_BUILD)/logs \
	  TOP_TILE_DATABASE=$(GTILE_BUILD)/results TILE_VIEWS=$(GTILE_VIEWS) TOP_SDC_DIR=constraints/g1120 TOP_SIGNOFF_RUN=$(GTOP_SIGNOFF_RUN)

# each grade's limits are the locked limits of its level with clk's
# functional period alone changed
.PHONY: g1120-limits
g1120-limits:
	for level in $(TILE) $(TOP); do \
	  $(PYTHON) scripts/grade_limits.py --locked signoff/$$level.limits.toml --grade signoff/$${level}_g1120.limits.toml \
	    --period-ns $(G1120_PERIOD_NS) || exit 1; \
	done

# Release 1.1: the project's own checks on the ECO's routed database, and
# its hand-off views. The tiles are those of release 1.0.
ECO1_RESULTS := $(ECO1_BUILD)/results
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO1)
ECO1_RELEASE_NETLIST := $(TOP_BUILD)/results/6_final.v

# flat timing of both modes, insertion delay and skew
.PHONY: eco1-flat-timing eco1-insertion
eco1-flat-timing eco1-insertion: eco1-%:
	$(MAKE) --no-print-directory top-$* TOP_DATABASE=$(ECO1_RESULTS) TOP_REPORTS=$(ECO1_BUILD)/reports TOP_LOGS=$(ECO1_BUILD)/logs \
	  TOP_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN)

# The new flops of the stall counter go onto the top's compute-domain chain,
# so that chain must be exactly that much longer than in release 1.0 and
# every other chain as long as before.
ECO1_SCAN_CHAIN := 8
ECO1_SCAN_ADDED := 16

.PHONY: eco1-scan-shift
eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TILE_NETLIST=$(BUILD)/dgr_tile/results/6_final.v \
	  SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_TOP_OUT=$(ECO1_BUILD)/verif/scan \
	  SCAN_TOP_OPTIONS="--reference $(ECO1_RELEASE_NETLIST) --added $(ECO1_SCAN_CHAIN)=$(ECO1_SCAN_ADDED)"

# four-state reset check of the patched sources
.PHONY: eco1-xcheck
eco1-xcheck: eco1-sources
	$(call xcheck_run,dgr_top,dgr_xcheck_top_tb,$(ECO1_SRC_REL),dgr_top_eco1)

.PHONY: eco1-ir-columns eco1-floorplan-check
eco1-ir-columns:
	$(MAKE) --no-print-directory top-ir-columns TOP_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN)

eco1-floorplan-check:
	$(PYTHON) scripts/check_top_floorplan.py --def $(ECO1_RESULTS)/6_final.def --config flow/$(TOP)/config.mk

# Hand-off views of release 1.1, made as those of release 1.0: the top's
# abstract and timing views from its routed database, one corner a session,
# each mode's constraints resolved on the routed tree, and the tile's views
# of release 1.0, which the ECO leaves alone.
ECO1_VIEWS_SDC := $(ECO1_BUILD)/objects/$(TOP)_views.sdc

.PHONY: eco1-views
eco1-views: eco1-final
	mkdir -p $(ECO1_VIEWS)/$(TOP) $(ECO1_BUILD)/objects
	$(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc CORNERS="slow fast" \
	  VIEWS_FLOW_SDC=$(ROOT)/$(dgr_top_PNR_SDC) VIEWS_SDC=$(ECO1_BUILD)/objects/$(TOP)_flow.sdc
	grep -v set_driving_cell $(ECO1_BUILD)/objects/$(TOP)_flow.sdc > $(ECO1_VIEWS_SDC)
	for corner in slow typ fast; do \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEWS_STAGE=6_final VIEWS_SDC=$(ECO1_VIEWS_SDC) VIEWS_DIR=$(ECO1_VIEWS)/$(TOP) || exit 1; \
	done
	for mode in func shift; do \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(ROOT)/constraints/$(TOP)_$$mode.sdc HANDOFF_SDC=$(ECO1_VIEWS)/$(TOP)/$(TOP)_$$mode.sdc || exit 1; \
	done
	for kind in gds v spef; do cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_VIEWS)/$(TOP)/$(TOP).$$kind || exit 1; done
	rm -rf $(ECO1_VIEWS)/$(TILE) $(ECO1_VIEWS)/check
	cp -r $(HANDOFF)/$(TILE) $(ECO1_VIEWS)/
	cd $(ECO1_VIEWS) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(ECO1_VIEWS)/SHA256SUMS

# Read-back of the views of release 1.1, then their comparison with those of
# release 1.0: the abstract must be the same, and the timing views' changes
# are listed by corner.
VIEWS_TIME_TOLERANCE_PS := 1.0

.PHONY: eco1-views-check eco1-views-compare
eco1-views-check:
	@failed=""; \
	$(MAKE) --no-print-directory views-check HANDOFF=$(ECO1_VIEWS) || failed="$$failed read-back"; \
	$(MAKE) --no-print-directory eco1-views-compare || failed="$$failed comparison"; \
	if [ -n "$$failed" ]; then echo "eco1-views-check: failed:$$failed"; exit 1; fi

eco1-views-compare:
	$(PYTHON) scripts/compare_views.py --lef $(HANDOFF)/$(TOP)/$(TOP).lef $(ECO1_VIEWS)/$(TOP)/$(TOP).lef \
	  $(foreach corner,slow typ fast,--lib $(corner) $(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib $(ECO1_VIEWS)/$(TOP)/$(TOP)_$(corner).lib) \
	  --tolerance-ps $(VIEWS_TIME_TOLERANCE_PS) --names "release 1.0" "release 1.1"

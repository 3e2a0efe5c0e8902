# Release 1.4: the project's own checks on the ECO's routed database, and
# its hand-off views
ECO2_RESULTS := $(ECO2_BUILD)/results
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO2)
ECO2_VIEWS := $(BUILD)/views_eco2

# the terms of the connection list on release 1.3's netlist and on the ECO's
.PHONY: eco2-terms eco2-terms-start
eco2-terms-start:
	$(PYTHON) scripts/eco2_terms.py --netlist $(ECO2_START)/6_final.v --connections $(ECO2_CONNECTIONS)

eco2-terms:
	$(PYTHON) scripts/eco2_terms.py --netlist $(ECO2_RESULTS)/6_final.v --connections $(ECO2_CONNECTIONS) --final

.PHONY: eco2-floorplan-check eco2-top-check eco2-top-outline eco2-ir-columns
eco2-floorplan-check:
	$(PYTHON) scripts/check_top_floorplan.py --def $(ECO2_RESULTS)/6_final.def --config flow/$(TOP)/config.mk

eco2-top-check:
	$(PYTHON) scripts/channels.py --def $(ECO2_RESULTS)/6_final.def --tile-lef $(STILE_VIEWS)/dgr_tile.lef \
	  --sram-lef $(TOP_SRAM_LEFS)
	$(PYTHON) scripts/slvt_share.py $(ECO2_RESULTS)/6_final.v

eco2-top-outline:
	$(PYTHON) scripts/outline.py --def $(ECO2_RESULTS)/6_final.def --aspect-limit 1.1

eco2-ir-columns:
	$(MAKE) --no-print-directory top-ir-columns TOP_SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN)

# flat timing of both modes, insertion delay and skew, and the accumulator
# file of every tile instance, on the ECO's database with the spare tile
.PHONY: eco2-flat-timing eco2-insertion eco2-accfile
eco2-flat-timing eco2-insertion eco2-accfile: eco2-%:
	$(MAKE) --no-print-directory top-$* TOP_DATABASE=$(ECO2_RESULTS) TOP_REPORTS=$(ECO2_REPORTS) TOP_LOGS=$(ECO2_BUILD)/logs \
	  TOP_TILE_DATABASE=$(STILE_BUILD)/results TILE_VIEWS=$(STILE_VIEWS) TOP_SDC_DIR=constraints/g1120 TOP_SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN)

# Scan shift through every chain of the ECO's netlist: the flag's spare flop
# stays on chain 8 in its place.
.PHONY: eco2-scan-shift
eco2-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TILE_NETLIST=$(STILE_BUILD)/results/6_final.v \
	  SCAN_TOP_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_TOP_OUT=$(ECO2_BUILD)/verif/scan

# worst slack into the register block, the sequencer and the output link
.PHONY: eco2-block-slack
eco2-block-slack:
	for corner in slow fast; do \
	  $(ECO2_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/common/block_slack.tcl RUN_LOG_NAME_STEM=block_slack_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc BLOCK_PREFIXES="$(SPARE_BLOCKS)" \
	    REPORT_FILE=$(ECO2_REPORTS)/block_slack_$$corner.txt || exit 1; \
	  cat $(ECO2_REPORTS)/block_slack_$$corner.txt; \
	done

# Hand-off views of the ECO's top, made as release 1.3's; the tile is
# release 1.3's spare tile as it stands.
.PHONY: eco2-views eco2-views-check eco2-views-compare
eco2-views: eco2-final
	mkdir -p $(ECO2_VIEWS)/$(TOP) $(ECO2_BUILD)/views
	grep -v set_driving_cell $(ECO2_START)/2_floorplan.sdc > $(ECO2_BUILD)/views/$(ECO2)_views.sdc
	for corner in slow typ fast; do \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEWS_STAGE=6_final VIEWS_SDC=$(ECO2_BUILD)/views/$(ECO2)_views.sdc VIEWS_DIR=$(ECO2_BUILD)/views || exit 1; \
	done
	for mode in func shift; do \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(ROOT)/constraints/g1120/$(TOP)_$$mode.sdc HANDOFF_SDC=$(ECO2_VIEWS)/$(TOP)/$(TOP)_$$mode.sdc || exit 1; \
	done
	for kind in gds v spef; do cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_VIEWS)/$(TOP)/$(TOP).$$kind || exit 1; done
	cp $(ECO2_BUILD)/views/$(TOP).lef $(ECO2_BUILD)/views/$(TOP)_{slow,typ,fast}.lib $(ECO2_VIEWS)/$(TOP)/
	rm -rf $(ECO2_VIEWS)/$(TILE) $(ECO2_VIEWS)/check
	cp -r $(SPARE_HANDOFF)/$(TILE) $(ECO2_VIEWS)/
	cd $(ECO2_VIEWS) && find . -type f ! -name SHA256SUMS ! -path './check/*' | sort | xargs sha256sum > SHA256SUMS
	@cat $(ECO2_VIEWS)/SHA256SUMS

eco2-views-check:
	@failed=""; \
	$(MAKE) --no-print-directory views-check HANDOFF=$(ECO2_VIEWS) || failed="$$failed read-back"; \
	$(MAKE) --no-print-directory eco2-views-compare || failed="$$failed comparison"; \
	if [ -n "$$failed" ]; then echo "eco2-views-check: failed:$$failed"; exit 1; fi

eco2-views-compare:
	$(PYTHON) scripts/compare_views.py --lef $(HANDOFF)/$(TOP)/$(TOP).lef $(ECO2_VIEWS)/$(TOP)/$(TOP).lef \
	  $(foreach corner,slow typ fast,--lib $(corner) $(SPARE_HANDOFF)/$(TOP)/$(TOP)_$(corner).lib $(ECO2_VIEWS)/$(TOP)/$(TOP)_$(corner).lib) \
	  --tolerance-ps $(VIEWS_TIME_TOLERANCE_PS) --names "release 1.3" "release 1.4"

# sign-off of the ECO's database
.PHONY: signoff-eco2
# The patched copy and its synthesis (files.synth) are inputs of the run
# and are made first; a clean build has neither before this step.
signoff-eco2: eco2-synth
	signoff run signoff/$(ECO2).toml -j $(THREADS) --record --out $(ECO2_SIGNOFF_RUN)

# the strip around the used spares, with them marked
ECO2_PICTURE_AREA ?= 128 0 183 100
.PHONY: eco2-picture
eco2-picture: eco2-final
	awk '$$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $(ECO2_CONNECTIONS) | sort -u > $(ECO2_REPORTS)/eco2_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO2_RESULTS)/6_final.def --lef $(subst $(TILE_VIEWS),$(STILE_VIEWS),$(ECO1_PICTURE_LEFS)) \
	  --cells $(ECO2_REPORTS)/eco2_cells.txt --area $(ECO2_PICTURE_AREA) --png $(ECO2_BUILD)/$(ECO2)_strip.png

# the four-state reset check on the ECO's netlist, with the used spare flop as the flag
.PHONY: signoff-eco2-xcheck-netlist
signoff-eco2-xcheck-netlist:
	$(MAKE) --no-print-directory eco2-xcheck-netlist ECO2_XCHECK_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  ECO2_XCHECK_FLAG="$$(awk '$$1 == "flag" { print $$2 }' $(ECO2_CONNECTIONS))"

# the change's paths at each corner, on release 1.3's top and on the ECO's
.PHONY: eco2-paths
eco2-paths:
	for corner in slow fast; do \
	  $(dgr_top_spare_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/$(ECO2)/paths.tcl RUN_LOG_NAME_STEM=eco2_paths_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc ECO_CONNECTIONS=$(ROOT)/$(ECO2_CONNECTIONS) \
	    REPORT_FILE=$(ECO2_REPORTS)/paths_start_$$corner.txt || exit 1; \
	  $(ECO2_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/$(ECO2)/paths.tcl RUN_LOG_NAME_STEM=eco2_paths_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc ECO_CONNECTIONS=$(ROOT)/$(ECO2_CONNECTIONS) \
	    REPORT_FILE=$(ECO2_REPORTS)/paths_final_$$corner.txt || exit 1; \
	  paste $(ECO2_REPORTS)/paths_start_$$corner.txt $(ECO2_REPORTS)/paths_final_$$corner.txt; \
	done

# Release 1.5: the project's own checks on the ECO's routed database, and
# its hand-off views
ECO3_RESULTS := $(ECO3_BUILD)/results
ECO3_REPORTS := $(ECO3_BUILD)/reports
ECO3_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO3)
ECO3_VIEWS := $(BUILD)/views_eco3

.PHONY: eco3-floorplan-check eco3-top-check eco3-top-outline eco3-ir-columns
eco3-floorplan-check:
	$(PYTHON) scripts/check_top_floorplan.py --def $(ECO3_RESULTS)/6_final.def --config flow/$(TOP)/config.mk

eco3-top-check:
	$(PYTHON) scripts/channels.py --def $(ECO3_RESULTS)/6_final.def --tile-lef $(STILE_VIEWS)/dgr_tile.lef \
	  --sram-lef $(TOP_SRAM_LEFS)
	$(PYTHON) scripts/slvt_share.py $(ECO3_RESULTS)/6_final.v

eco3-top-outline:
	$(PYTHON) scripts/outline.py --def $(ECO3_RESULTS)/6_final.def --aspect-limit 1.1

eco3-ir-columns:
	$(MAKE) --no-print-directory top-ir-columns TOP_SIGNOFF_RUN=$(ECO3_SIGNOFF_RUN)

# flat timing of both modes, insertion delay and skew, and the accumulator
# file of every tile instance, on the ECO's database with the spare tile
.PHONY: eco3-flat-timing eco3-insertion eco3-accfile
eco3-flat-timing eco3-insertion eco3-accfile: eco3-%:
	$(MAKE) --no-print-directory top-$* TOP_DATABASE=$(ECO3_RESULTS) TOP_REPORTS=$(ECO3_REPORTS) TOP_LOGS=$(ECO3_BUILD)/logs \
	  TOP_TILE_DATABASE=$(STILE_BUILD)/results TILE_VIEWS=$(STILE_VIEWS) TOP_SDC_DIR=constraints/g1120 TOP_SIGNOFF_RUN=$(ECO3_SIGNOFF_RUN)

# Scan shift through every chain of the ECO's netlist: the used spare flops
# stay on chain 8 in their places.
.PHONY: eco3-scan-shift
eco3-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TILE_NETLIST=$(STILE_BUILD)/results/6_final.v \
	  SCAN_TOP_NETLIST=$(ECO3_RESULTS)/6_final.v SCAN_TOP_OUT=$(ECO3_BUILD)/verif/scan

# worst slack into the register block, the sequencer and the output link
.PHONY: eco3-block-slack
eco3-block-slack:
	for corner in slow fast; do \
	  $(ECO3_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/common/block_slack.tcl RUN_LOG_NAME_STEM=block_slack_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc BLOCK_PREFIXES="$(SPARE_BLOCKS)" \
	    REPORT_FILE=$(ECO3_REPORTS)/block_slack_$$corner.txt || exit 1; \
	  cat $(ECO3_REPORTS)/block_slack_$$corner.txt; \
	done

# Hand-off views of the ECO's top, made as release 1.4's; the tile is
# release 1.3's spare tile as it stands.
.PHONY: eco3-views eco3-views-check eco3-views-compare
eco3-views: eco3-final
	mkdir -p $(ECO3_VIEWS)/$(TOP) $(ECO3_BUILD)/views
	grep -v set_driving_cell $(BUILD)/dgr_top_spare/results/2_floorplan.sdc > $(ECO3_BUILD)/views/$(ECO3)_views.sdc
	for corner in slow typ fast; do \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEWS_STAGE=6_final VIEWS_SDC=$(ECO3_BUILD)/views/$(ECO3)_views.sdc VIEWS_DIR=$(ECO3_BUILD)/views || exit 1; \
	done
	for mode in func shift; do \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(ROOT)/constraints/g1120/$(TOP)_$$mode.sdc HANDOFF_SDC=$(ECO3_VIEWS)/$(TOP)/$(TOP)_$$mode.sdc || exit 1; \
	done
	for kind in gds v spef; do cp $(ECO3_RESULTS)/6_final.$$kind $(ECO3_VIEWS)/$(TOP)/$(TOP).$$kind || exit 1; done
	cp $(ECO3_BUILD)/views/$(TOP).lef $(ECO3_BUILD)/views/$(TOP)_{slow,typ,fast}.lib $(ECO3_VIEWS)/$(TOP)/
	rm -rf $(ECO3_VIEWS)/$(TILE) $(ECO3_VIEWS)/check
	cp -r $(SPARE_HANDOFF)/$(TILE) $(ECO3_VIEWS)/
	cd $(ECO3_VIEWS) && find . -type f ! -name SHA256SUMS ! -path './check/*' | sort | xargs sha256sum > SHA256SUMS
	@cat $(ECO3_VIEWS)/SHA256SUMS

eco3-views-check:
	@failed=""; \
	$(MAKE) --no-print-directory views-check HANDOFF=$(ECO3_VIEWS) || failed="$$failed read-back"; \
	$(MAKE) --no-print-directory eco3-views-compare || failed="$$failed comparison"; \
	if [ -n "$$failed" ]; then echo "eco3-views-check: failed:$$failed"; exit 1; fi

eco3-views-compare:
	$(PYTHON) scripts/compare_views.py --lef $(HANDOFF)/$(TOP)/$(TOP).lef $(ECO3_VIEWS)/$(TOP)/$(TOP).lef \
	  $(foreach corner,slow typ fast,--lib $(corner) $(ECO2_VIEWS)/$(TOP)/$(TOP)_$(corner).lib $(ECO3_VIEWS)/$(TOP)/$(TOP)_$(corner).lib) \
	  --tolerance-ps $(VIEWS_TIME_TOLERANCE_PS) --names "release 1.4" "release 1.5"

# sign-off of the ECO's database
.PHONY: signoff-eco3
# The patched copy and its synthesis (files.synth) are inputs of the run
# and are made first; a clean build has neither before this step.
signoff-eco3: eco3-synth
	signoff run signoff/$(ECO3).toml -j $(THREADS) --record --out $(ECO3_SIGNOFF_RUN)

# the strip around the used spares, with them marked
ECO3_PICTURE_AREA ?= 128 60 183 300
.PHONY: eco3-picture
eco3-picture: eco3-final
	awk '$$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $(ECO3_CONNECTIONS) | sort -u > $(ECO3_REPORTS)/eco3_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO3_RESULTS)/6_final.def --lef $(subst $(TILE_VIEWS),$(STILE_VIEWS),$(ECO1_PICTURE_LEFS)) \
	  --cells $(ECO3_REPORTS)/eco3_cells.txt --area $(ECO3_PICTURE_AREA) --width 300 --png $(ECO3_BUILD)/$(ECO3)_strip.png

# the four-state reset check on the ECO's netlist, with release 1.4's spare flop as the flag
.PHONY: signoff-eco3-xcheck-netlist
signoff-eco3-xcheck-netlist:
	$(MAKE) --no-print-directory eco3-xcheck-netlist ECO3_XCHECK_NETLIST=$(ECO3_RESULTS)/6_final.v \
	  ECO3_XCHECK_FLAG="$$(awk '$$1 == "flag" { print $$2 }' $(ECO2_CONNECTIONS))"

# the change's paths at each corner, on release 1.4's top and on the ECO's
.PHONY: eco3-paths
eco3-paths:
	for corner in slow fast; do \
	  $(ECO2_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/$(ECO3)/paths.tcl RUN_LOG_NAME_STEM=eco3_paths_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc ECO_CONNECTIONS=$(ROOT)/$(ECO3_CONNECTIONS) \
	    REPORT_FILE=$(ECO3_REPORTS)/paths_start_$$corner.txt || exit 1; \
	  $(ECO3_ORFS) run REPORT_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/$(ECO3)/paths.tcl RUN_LOG_NAME_STEM=eco3_paths_$$corner \
	    CORNERS=$$corner REPORT_SDC=$(ROOT)/constraints/g1120/$(TOP)_func.sdc ECO_CONNECTIONS=$(ROOT)/$(ECO3_CONNECTIONS) \
	    REPORT_FILE=$(ECO3_REPORTS)/paths_final_$$corner.txt || exit 1; \
	  paste $(ECO3_REPORTS)/paths_start_$$corner.txt $(ECO3_REPORTS)/paths_final_$$corner.txt; \
	done

# the four-state reset check of the patched copy, and the same check on the
# ECO's netlist with the used spare flops in place
.PHONY: eco3-xcheck eco3-xcheck-netlist
eco3-xcheck: eco3-sources
	$(call xcheck_run,dgr_top_eco3,dgr_xcheck_top_tb,$(ECO3_SRC_REL),dgr_top_eco3)

ECO3_XCHECK_NETLIST ?= $(ECO3_SYNTH)/$(ECO3).v
ECO3_XCHECK_FLAG ?= *u_regs.u_core.output_stalled*
ECO3_XCHECK_OUT := $(BUILD)/verif/xcheck_$(ECO3)_netlist

eco3-xcheck-netlist: eco3-sources
	@test -f $(ECO3_XCHECK_NETLIST) || { echo "FAIL  xcheck $(ECO3)_netlist: no netlist $(ECO3_XCHECK_NETLIST)"; exit 1; }
	$(PYTHON) scripts/xcheck_netlist.py --netlist $(ECO3_XCHECK_NETLIST) --top $(TOP) --flag '$(ECO3_XCHECK_FLAG)' \
	  --provided $(TILE) --provided 'fakeram_*' --out $(ECO3_XCHECK_OUT)
	$(PYTHON) -c '$(ECO2_XCHECK_TILE_FILES)' $(ECO3_SRC)/designs/dgr_tile_spare.json $(ECO3_SRC_REL) > $(ECO3_XCHECK_OUT)/run.f
	printf '%s\n' $(ECO3_XCHECK_OUT)/flag.svh $(ECO3_SRC_REL)/tb/dgr_tb_pkg.sv $(ECO3_SRC_REL)/tb/dgr_xcheck_top_tb.sv \
	  $(ECO3_XCHECK_NETLIST) >> $(ECO3_XCHECK_OUT)/run.f
	printf -- '-v %s\n' $(ECO3_XCHECK_OUT)/cells.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
	  tb/models/fakeram_256x64.v >> $(ECO3_XCHECK_OUT)/run.f
	$(call xcheck_netlist_run,dgr_xcheck_top_tb,$(ECO3_XCHECK_OUT)/run.f,$(ECO3)_netlist)

# the flag's set and clear edges and the counters' read edge on release
# 1.5's patched register block
.PHONY: eco3-status-flag-edge eco3-counter-read
eco3-status-flag-edge: eco3-sources
	$(MAKE) --no-print-directory status-flag-edge STATUS_FLAG_RTL=$(ECO3_SRC)/rtl STATUS_FLAG_OUT=$(SIM_BUILD)/status_flag_eco3 \
	  STATUS_FLAG_TB=$(ECO3_SRC)/verif/dgr_status_flag_tb.sv

eco3-counter-read: eco3-sources
	$(MAKE) --no-print-directory counter-read COUNTER_READ_SRC=$(ECO3_SRC) COUNTER_READ_OUT=$(SIM_BUILD)/counter_read_eco3

# the masks that release 1.5 alters against release 1.4, and the spare check
# of the changed top with the used spares of both releases
ECO3_MASK_ALLOWED := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
.PHONY: eco3-mask-list spare-check-eco3 spare-check-eco3-fail
eco3-mask-list:
	$(MASK_DIFF) $(ECO2_RESULTS)/6_final.gds $(ECO3_RESULTS)/6_final.gds --allowed $(ECO3_MASK_ALLOWED) \
	  --report $(ECO3_REPORTS)/mask_list.txt

spare-check-eco3:
	$(SPARE_CHECK) --def $(ECO3_RESULTS)/6_final.def --plan $(SPARE_TOP_PLAN) --chains "$(SPARE_TOP_CHAINS)" \
	  --used $(ECO2_CONNECTIONS) $(ECO3_CONNECTIONS)

# Without the connection lists the used spares read as free spares that are
# wired, which must fail; the planted faults include a listed pin taken off
# its net.
spare-check-eco3-fail:
	$(SPARE_FAULTS) --def $(ECO3_RESULTS)/6_final.def --plan $(SPARE_TOP_PLAN) --chains "$(SPARE_TOP_CHAINS)" \
	  --used $(ECO2_CONNECTIONS) $(ECO3_CONNECTIONS) --out $(SPARE_FAULTS_OUT)/eco3

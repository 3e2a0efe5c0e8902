# Release 1.4: metal-only ECO on the routed top of release 1.3. The RTL,
# bench, model and four-state check changes stand as patches in eco/
# (status_flag_*), applied here after release 1.1's to a copy of the release
# sources, so that releases 1.0 to 1.3 still build unchanged.
ECO2 := dgr_top_eco2
ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_SRC_REL := $(patsubst $(ROOT)/%,%,$(ECO2_SRC))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/status_flag_*.patch))
ECO2_SYNTH := $(BUILD)/synth/$(ECO2)

# The copy is synchronized by content, so that unchanged files keep their
# dates. Each call patches in a folder of its own and synchronizes under a
# lock, so that targets made side by side (CI's lanes) can each make the
# copy. The design description designs/dgr_top_eco2.json names its files.
.PHONY: eco2-sources
eco2-sources:
	mkdir -p $(ECO2_BUILD) && new=$$(mktemp -d $(ECO2_BUILD)/src.new.XXXXXX) && \
	cp -r rtl tb tests model designs verif $$new/ && \
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	! find $$new -name '*.rej' -o -name '*.orig' | grep . && \
	mkdir -p $(ECO2_SRC) && flock $(ECO2_BUILD)/src.lock rsync -rc --delete $$new/ $(ECO2_SRC)/ && rm -rf $$new

# the patched copy synthesized with the grade's settings: sign-off's
# files.synth, which equivalence compares with the ECO's netlist
dgr_top_eco2_MACRO_SLOW_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib $(BUILD)/dgr_tile_g1120/views/dgr_tile_slow.lib
$(eval $(call synth_rules,$(ECO2),$(ECO2),))
.PHONY: eco2-synth
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory $(ECO2_SYNTH)/$(ECO2).v

# lock and design of the patched copy
.PHONY: eco2-function
eco2-function: eco2-sources
	signoff run signoff/$(ECO2).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(ECO2)

# bench, lock, mutants and coverage of the patched copy
.PHONY: function-eco2
function-eco2: eco2-sources
	signoff run signoff/$(ECO2).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_eco2

# Lock, design and bench of the patched copy for CI. Mutants and coverage
# run in make signoff (function-eco2).
.PHONY: function-eco2-ci
function-eco2-ci: eco2-sources
	signoff run signoff/$(ECO2).toml --only lock,design,bench -j 7 --out $(BUILD)/signoff/function_eco2_ci

# the reference model's tests on the patched copy, STATUS[3] and [31:28] included
.PHONY: model-test-eco2
model-test-eco2: eco2-sources
	mkdir -p $(BUILD)/model
	$(PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache_eco2 $(ECO2_SRC)/model

# the ECO's layout runs in a work folder of its own, with release 1.3's flow settings
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/dgr_top_spare/config.mk WORK_HOME=$(ECO2_BUILD) \
	RESULTS_DIR=$(ECO2_BUILD)/results LOG_DIR=$(ECO2_BUILD)/logs \
	REPORTS_DIR=$(ECO2_BUILD)/reports OBJECTS_DIR=$(ECO2_BUILD)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
ECO2_CONNECTIONS := flow/$(ECO2)/connections.txt
ECO2_START := $(BUILD)/dgr_top_spare/results

# the ECO on release 1.3's routed top, then the final report and the GDS
ECO2_INPUTS = $(ECO2_START)/6_final.odb $(ECO2_START)/6_1_fill.sdc $(ECO2_CONNECTIONS) flow/$(ECO2)/eco.tcl $(ECO2_ROUTE_HOOK) \
	$(BUILD)/dgr_tile_spare/results/6_final.gds

.PHONY: eco2-route eco2-final
eco2-route: spare-top-final
	@$(call pnr_guard,$(ECO2_BUILD)/results/6_1_fill.odb,$(ECO2_INPUTS))
	@if [ -f $(ECO2_BUILD)/results/6_1_fill.odb ]; then echo "the ECO's database is up to date"; else \
	  mkdir -p $(ECO2_BUILD)/results $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports && \
	  cp $(ECO2_START)/6_final.odb $(ECO2_BUILD)/results/eco2_start.odb && \
	  cp $(ECO2_START)/6_1_fill.sdc $(ECO2_BUILD)/results/eco2_start.sdc && \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(ECO2)/eco.tcl RUN_LOG_NAME_STEM=eco2 \
	    ECO_CONNECTIONS=$(ROOT)/$(ECO2_CONNECTIONS) ECO_ROUTE_HOOK=$(ROOT)/$(ECO2_ROUTE_HOOK) && \
	  test -f $(ECO2_BUILD)/results/6_1_fill.odb && \
	  cp $(ECO2_BUILD)/results/eco2_start.sdc $(ECO2_BUILD)/results/6_1_fill.sdc && \
	  $(call pnr_stamp,$(ECO2_BUILD)/results/6_1_fill.odb,$(ECO2_INPUTS)); fi

eco2-final: eco2-route
	@$(call pnr_guard,$(ECO2_BUILD)/logs/6_report.log,$(ECO2_BUILD)/results/6_1_fill.odb)
	@if [ -f $(ECO2_BUILD)/logs/6_report.log ]; then echo "the ECO's final report is up to date"; else \
	  $(ECO2_ORFS) do-6_report && $(ECO2_ORFS) do-gds && \
	  $(call pnr_stamp,$(ECO2_BUILD)/logs/6_report.log,$(ECO2_BUILD)/results/6_1_fill.odb); fi

# the wiring of every net against the start: only the listed nets change,
# tapped nets keep their wiring, and nothing changes on V5 or above
ECO2_HELD_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9
.PHONY: eco2-wires
eco2-wires:
	$(PYTHON) scripts/eco_wires.py --start $(ECO2_START)/6_final.def --final $(ECO2_BUILD)/results/6_final.def \
	  --connections $(ECO2_CONNECTIONS) --held $(ECO2_HELD_LAYERS) --report $(ECO2_BUILD)/reports/eco2_wires.txt

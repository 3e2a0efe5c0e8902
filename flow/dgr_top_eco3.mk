# Release 1.5: the output shift taken at each word's transfer into the input
# skid buffer, made in metal alone on the routed top of release 1.4. The RTL,
# bench and model changes stand as patches in eco/ (shift_capture_*),
# applied after those of releases 1.1 and 1.4 to a copy of the release
# sources.
ECO3 := dgr_top_eco3
ECO3_BUILD := $(BUILD)/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_SRC_REL := $(patsubst $(ROOT)/%,%,$(ECO3_SRC))
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/shift_capture_*.patch))
ECO3_SYNTH := $(BUILD)/synth/$(ECO3)

.PHONY: eco3-sources
eco3-sources:
	mkdir -p $(ECO3_BUILD) && new=$$(mktemp -d $(ECO3_BUILD)/src.new.XXXXXX) && \
	cp -r rtl tb tests model designs verif $$new/ && \
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	! find $$new -name '*.rej' -o -name '*.orig' | grep . && \
	mkdir -p $(ECO3_SRC) && flock $(ECO3_BUILD)/src.lock rsync -rc --delete $$new/ $(ECO3_SRC)/ && rm -rf $$new

# the patched copy synthesized with the grade's settings (files.synth)
dgr_top_eco3_MACRO_SLOW_LIBS := $(dgr_top_eco2_MACRO_SLOW_LIBS)
$(eval $(call synth_rules,$(ECO3),$(ECO3),))
.PHONY: eco3-synth
eco3-synth: eco3-sources
	$(MAKE) --no-print-directory $(ECO3_SYNTH)/$(ECO3).v

.PHONY: eco3-function function-eco3 function-eco3-ci model-test-eco3
eco3-function: eco3-sources
	signoff run signoff/$(ECO3).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(ECO3)

function-eco3: eco3-sources
	signoff run signoff/$(ECO3).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_eco3

function-eco3-ci: eco3-sources
	signoff run signoff/$(ECO3).toml --only lock,design,bench -j 7 --out $(BUILD)/signoff/function_eco3_ci

model-test-eco3: eco3-sources
	mkdir -p $(BUILD)/model
	$(PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache_eco3 $(ECO3_SRC)/model

# the ECO's layout runs in a work folder of its own, with release 1.3's flow settings
ECO3_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/dgr_top_spare/config.mk WORK_HOME=$(ECO3_BUILD) \
	RESULTS_DIR=$(ECO3_BUILD)/results LOG_DIR=$(ECO3_BUILD)/logs \
	REPORTS_DIR=$(ECO3_BUILD)/reports OBJECTS_DIR=$(ECO3_BUILD)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
ECO3_CONNECTIONS := flow/$(ECO3)/connections.txt
ECO3_START := $(ECO2_BUILD)/results

# The connection list, generated from release 1.4's routed netlist and DEF
# and committed. The groups are chosen along the change's data flow: the
# spare_shift bits beside the input link's skid buffer, the word_shift bits
# between it and the queue's buffer chains, and the buffers that carry
# control_shift north beside the register block, and two buffers beside the
# skid buffer that carry spare_valid and its complement to the word bits.
ECO3_PLAN_GROUPS := --spare-groups 13 14 15 16 --word-groups 09 10 11 12 --control-groups 04 05 06 07 --valid-groups 14 15
ECO3_HELD_LAYERS := V7 M8 V8 M9
# signal nets that the routing of the list moved aside on M3 to M7, each
# timed in the change's path report (specification, section Release 1.5)
ECO3_NEIGHBOURS := _04808_ _04820_ _07723_ _09339_ net4078 net4095 net7115 net7119 net7188 net7247
.PHONY: eco3-plan
eco3-plan: eco2-final
	$(PYTHON) scripts/eco3_plan.py --netlist $(ECO3_START)/6_final.v --def $(ECO3_START)/6_final.def \
	  --used $(ECO2_CONNECTIONS) $(ECO3_PLAN_GROUPS) --held $(ECO3_HELD_LAYERS) --out $(ECO3_CONNECTIONS)

# the ECO on release 1.4's routed top, then the final report and the GDS
ECO3_INPUTS = $(ECO3_START)/6_final.odb $(ECO3_START)/6_1_fill.sdc $(ECO3_CONNECTIONS) flow/$(ECO3)/eco.tcl $(ECO3_ROUTE_HOOK) \
	$(BUILD)/dgr_tile_spare/results/6_final.gds

.PHONY: eco3-route eco3-final
eco3-route: eco2-final
	@$(call pnr_guard,$(ECO3_BUILD)/results/6_1_fill.odb,$(ECO3_INPUTS))
	@if [ -f $(ECO3_BUILD)/results/6_1_fill.odb ]; then echo "the ECO's database is up to date"; else \
	  mkdir -p $(ECO3_BUILD)/results $(ECO3_BUILD)/logs $(ECO3_BUILD)/reports && \
	  cp $(ECO3_START)/6_final.odb $(ECO3_BUILD)/results/eco3_start.odb && \
	  cp $(ECO3_START)/6_1_fill.sdc $(ECO3_BUILD)/results/eco3_start.sdc && \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(ECO3)/eco.tcl RUN_LOG_NAME_STEM=eco3 \
	    ECO_CONNECTIONS=$(ROOT)/$(ECO3_CONNECTIONS) ECO_ROUTE_HOOK=$(ROOT)/$(ECO3_ROUTE_HOOK) && \
	  test -f $(ECO3_BUILD)/results/6_1_fill.odb && \
	  cp $(ECO3_BUILD)/results/eco3_start.sdc $(ECO3_BUILD)/results/6_1_fill.sdc && \
	  $(call pnr_stamp,$(ECO3_BUILD)/results/6_1_fill.odb,$(ECO3_INPUTS)); fi

eco3-final: eco3-route
	@$(call pnr_guard,$(ECO3_BUILD)/logs/6_report.log,$(ECO3_BUILD)/results/6_1_fill.odb)
	@if [ -f $(ECO3_BUILD)/logs/6_report.log ]; then echo "the ECO's final report is up to date"; else \
	  $(ECO3_ORFS) do-6_report && $(ECO3_ORFS) do-gds && \
	  $(call pnr_stamp,$(ECO3_BUILD)/logs/6_report.log,$(ECO3_BUILD)/results/6_1_fill.odb); fi

# the wiring of every net against the start: only the listed nets change,
# tapped nets keep their wiring, and nothing changes on V7 or above
.PHONY: eco3-wires
eco3-wires:
	$(PYTHON) scripts/eco_wires.py --start $(ECO3_START)/6_final.def --final $(ECO3_BUILD)/results/6_final.def \
	  --connections $(ECO3_CONNECTIONS) --held $(ECO3_HELD_LAYERS) --neighbours $(ECO3_NEIGHBOURS) --report $(ECO3_BUILD)/reports/eco3_wires.txt

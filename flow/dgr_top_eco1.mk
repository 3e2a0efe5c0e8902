# Release 1.1: ECO 1 on the routed top of release 1.0. The RTL, bench and
# test-input changes stand as patches in eco/, applied here to a copy of the
# release sources, so that the release itself still builds unchanged.
ECO1 := dgr_top_eco1
ECO1_BUILD := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_SRC_REL := $(patsubst $(ROOT)/%,%,$(ECO1_SRC))
ECO1_PATCHES := $(sort $(wildcard eco/output_stalls_*.patch))
ECO1_COPIED := rtl tb tests designs model

# The copy is made afresh in a scratch folder of its own (so that targets
# made side by side can each make it) and synchronized by content under
# a lock, so that unchanged files keep their dates. Paths in the copy's design
# description are rewritten to point into the copy.
ECO1_REWRITE = import json, os, sys; \
	path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	moved = lambda name: f"{prefix}/{name}" if os.path.exists(os.path.join(os.path.dirname(os.path.dirname(path)), name)) else name; \
	design["files"] = [moved(name) for name in design["files"]]; \
	design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]; \
	design["model"] = moved(design["model"]); \
	open(path, "w").write(json.dumps(design, indent=2) + "\n")

.PHONY: eco1-sources
eco1-sources:
	mkdir -p $(ECO1_BUILD) && new=$$(mktemp -d $(ECO1_BUILD)/src.new.XXXXXX) && \
	cp -r $(ECO1_COPIED) $$new/ && \
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	! find $$new -name '*.rej' -o -name '*.orig' | grep . && \
	$(PYTHON) -c '$(ECO1_REWRITE)' $$new/designs/dgr_top.json $(ECO1_SRC_REL) && \
	mkdir -p $(ECO1_SRC) && flock $(ECO1_BUILD)/src.lock rsync -rc --delete $$new/ $(ECO1_SRC)/ && rm -rf $$new

# bench, lock, mutants and coverage of the patched copy
.PHONY: function-eco1
function-eco1: eco1-sources
	signoff run signoff/$(ECO1).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_eco1

# the ECO's layout runs in a work folder of its own, with the release's flow settings
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/dgr_top/config.mk WORK_HOME=$(ECO1_BUILD) \
	RESULTS_DIR=$(ECO1_BUILD)/results LOG_DIR=$(ECO1_BUILD)/logs \
	REPORTS_DIR=$(ECO1_BUILD)/reports OBJECTS_DIR=$(ECO1_BUILD)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# The registers that the RTL change gives new logic: the read data of the
# counters' word (0x008 is read from counter 5) and the error flag (0x008 is
# no longer unmapped). Bits 31 to 16 read 0 at 0x008 as at any unmapped
# address, so their logic stays.
ECO1_CHANGED := $(foreach bit,$(shell seq 0 15),u_regs.u_core.response_data[$(bit)]*) u_regs.u_core.response_error*
# leaves of the clock tree within this distance (um) of the new flops may take them
ECO1_CLOCK_REACH := 30
ECO1_MACRO_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib $(TILE_VIEWS)/dgr_tile_slow.lib

.PHONY: eco1-patch
eco1-patch: eco1-synth
	mkdir -p $(ECO1_BUILD)
	$(PYTHON) scripts/eco_cones.py --release $(BUILD)/synth/dgr_top/dgr_top.v --patched $(ECO1_SYNTH)/dgr_top.v \
	  $(addprefix --macro-lib ,$(ECO1_MACRO_LIBS)) $(foreach register,$(ECO1_CHANGED),--changed '$(register)') \
	  --out $(ECO1_BUILD)/eco1.patch

# the ECO on release 1.0's routed top, then the final report and the GDS
ECO1_INPUTS = $(BUILD)/dgr_top/results/6_final.odb $(BUILD)/dgr_top/results/6_1_fill.sdc $(ECO1_BUILD)/eco1.patch \
	flow/dgr_top_eco1/eco.tcl constraints/dgr_top_func.sdc constraints/dgr_top_shift.sdc $(BUILD)/dgr_tile/results/6_final.gds

.PHONY: eco1-route eco1-final
eco1-route: eco1-patch top-final
	@$(call pnr_guard,$(ECO1_BUILD)/results/6_1_fill.odb,$(ECO1_INPUTS))
	@if [ -f $(ECO1_BUILD)/results/6_1_fill.odb ]; then echo "the ECO's database is up to date"; else \
	  mkdir -p $(ECO1_BUILD)/results $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports && \
	  cp $(BUILD)/dgr_top/results/6_final.odb $(ECO1_BUILD)/results/eco1_start.odb && \
	  cp $(BUILD)/dgr_top/results/6_1_fill.sdc $(ECO1_BUILD)/results/eco1_start.sdc && \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dgr_top_eco1/eco.tcl RUN_LOG_NAME_STEM=eco1 \
	    ECO_PATCH=$(ECO1_BUILD)/eco1.patch ECO_CLOCK_REACH=$(ECO1_CLOCK_REACH) && \
	  test -f $(ECO1_BUILD)/results/6_1_fill.odb && \
	  cp $(ECO1_BUILD)/results/eco1_start.sdc $(ECO1_BUILD)/results/6_1_fill.sdc && \
	  $(call pnr_stamp,$(ECO1_BUILD)/results/6_1_fill.odb,$(ECO1_INPUTS)); fi

eco1-final: eco1-route
	@$(call pnr_guard,$(ECO1_BUILD)/logs/6_report.log,$(ECO1_BUILD)/results/6_1_fill.odb)
	@if [ -f $(ECO1_BUILD)/logs/6_report.log ]; then echo "the ECO's final report is up to date"; else \
	  $(ECO1_ORFS) do-6_report && $(ECO1_ORFS) do-gds && \
	  $(call pnr_stamp,$(ECO1_BUILD)/logs/6_report.log,$(ECO1_BUILD)/results/6_1_fill.odb); fi

# the south end of the spine, with the ECO's cells marked
ECO1_PICTURE_AREA := 128 0 183 64
ECO1_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	fakeram_256x128.lef fakeram_256x64.lef) $(TILE_VIEWS)/dgr_tile.lef
.PHONY: eco1-picture
eco1-picture: eco1-final
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO1_BUILD)/results/6_final.def --lef $(ECO1_PICTURE_LEFS) \
	  --cells $(ECO1_BUILD)/reports/eco1_cells.txt --area $(ECO1_PICTURE_AREA) --png $(ECO1_BUILD)/$(ECO1)_spine.png

# the exceptions of the [frozen] table, from the ECO's report
.PHONY: eco1-frozen-except
eco1-frozen-except: eco1-route
	$(PYTHON) scripts/eco_frozen_except.py --report $(ECO1_BUILD)/reports/eco1.txt --patch $(ECO1_BUILD)/eco1.patch \
	  --config signoff/$(ECO1).toml

# Lock, design and bench of the patched copy for CI, beside the tile's
# function checks. Mutants and coverage of the patched RTL run in make
# signoff (function-eco1).
.PHONY: function-eco1-ci
function-eco1-ci: eco1-sources
	signoff run signoff/$(ECO1).toml --only lock,design,bench -j 7 --out $(BUILD)/signoff/function_eco1_ci

# sign-off of the ECO's database
.PHONY: signoff-eco1
signoff-eco1:
	signoff run signoff/$(ECO1).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(ECO1)

# the reference model's tests on the patched copy, OUTPUT_STALLS included
.PHONY: model-test-eco1
model-test-eco1: eco1-sources
	mkdir -p $(BUILD)/model
	$(PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache_eco1 $(ECO1_SRC)/model

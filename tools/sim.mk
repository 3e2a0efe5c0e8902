SIM_BUILD := $(BUILD)/tb
SIM_THREADS ?= $(THREADS)
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.943
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/DFFASRHQNx1_ASAP7_75t_R.v \
              tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
REGRESS_CHANNELS ?= 2 4 6

.PHONY: sim-tile sim-top regress bench

test: sim-tile regress xcheck

# design and bench files, then one line of plusargs per run, from designs/NAME.json
SIM_FILES = import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))
SIM_RUNS = import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))

# every run of one design's bench: $(1) design, $(2) bench top, $(3) output folder, $(4) more options
define sim_runs
	@mkdir -p $(3)
	@$(PYTHON) -c '$(SIM_FILES)' designs/$(1).json > $(3)/files.f
	@for model in $(SIM_MODELS); do echo "-v $$model" >> $(3)/files.f; done
	@$(PYTHON) -c '$(SIM_RUNS)' designs/$(1).json > $(3)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(3)/files.f --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/cache --seed $(SIM_SEED) $(4) $$args +period_ns=$(SIM_PERIOD_NS) \
	    > $(3)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^FIGURE ' $(3)/$$name.log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]; then \
	    printf 'PASS  %-28s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-28s %6.1f s  see %s\n' "$$name" "$$seconds" "$(3)/$$name.log"; failed=1; \
	  fi; \
	done < $(3)/runs.txt; \
	exit $$failed
endef

sim-tile:
	$(call sim_runs,dgr_tile,dgr_tile_tb,$(SIM_BUILD)/dgr_tile)

sim-top:
	$(call sim_runs,dgr_top,dgr_top_tb,$(SIM_BUILD)/dgr_top)

regress:
	@failed=0; \
	for channels in $(REGRESS_CHANNELS); do \
	  echo "CHANNELS $$channels"; \
	  $(MAKE) --no-print-directory sim-top-channels CHANNELS=$$channels || failed=1; \
	done; \
	exit $$failed

.PHONY: sim-top-channels
sim-top-channels:
	$(call sim_runs,dgr_top,dgr_top_tb,$(SIM_BUILD)/dgr_top_c$(CHANNELS),+define+DGR_CHANNELS=$(CHANNELS))

# four-state reset check: the design's files and one own bench, from unknown registers
XCHECK_FILES = import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[2:]))

# $(3) is a copy of the sources to take the design and bench from, and $(4) the run's name, both optional
define xcheck_run
	@mkdir -p $(SIM_BUILD)/xcheck
	@$(PYTHON) -c '$(XCHECK_FILES)' $(addsuffix /,$(3))designs/$(1).json $(addsuffix /,$(3))tb/dgr_tb_pkg.sv $(addsuffix /,$(3))tb/$(2).sv \
	  > $(SIM_BUILD)/xcheck/$(or $(4),$(1)).f
	@for model in $(SIM_MODELS); do echo "-v $$model" >> $(SIM_BUILD)/xcheck/$(or $(4),$(1)).f; done
	@poppy sim -f $(SIM_BUILD)/xcheck/$(or $(4),$(1)).f --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --cache $(SIM_BUILD)/cache --seed $(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/xcheck/$(or $(4),$(1)).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(SIM_BUILD)/xcheck/$(or $(4),$(1)).log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  xcheck $(or $(4),$(1))"; \
	else \
	  echo "FAIL  xcheck $(or $(4),$(1)), see $(SIM_BUILD)/xcheck/$(or $(4),$(1)).log"; grep -m 5 ERROR $(SIM_BUILD)/xcheck/$(or $(4),$(1)).log; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-top xcheck-tile

xcheck: xcheck-tile xcheck-top

xcheck-tile:
	$(call xcheck_run,dgr_tile,dgr_xcheck_tile_tb)

xcheck-top:
	$(call xcheck_run,dgr_top,dgr_xcheck_top_tb)

# the same check on a netlist with the kit's cell models and no timing: $(1)
# bench top, $(2) file list, $(3) the run's name
define xcheck_netlist_run
	@mkdir -p $(SIM_BUILD)/xcheck
	@poppy sim -f $(2) --top $(1) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	  --cache $(SIM_BUILD)/cache --seed $(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/xcheck/$(3).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(SIM_BUILD)/xcheck/$(3).log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  xcheck $(3)"; \
	else \
	  echo "FAIL  xcheck $(3), see $(SIM_BUILD)/xcheck/$(3).log"; grep -m 5 ERROR $(SIM_BUILD)/xcheck/$(3).log; exit 1; \
	fi
endef

# scan shift through every chain of a stitched netlist, with the kit's cell models and no timing
SCAN_TILE_NETLIST ?= $(BUILD)/dgr_tile/dgr_tile_placed.v
SCAN_TOP_NETLIST ?= $(BUILD)/dgr_top/dgr_top_placed.v
SCAN_TOP_OUT ?= $(BUILD)/verif/scan_top
SCAN_TILE_OUT ?= $(BUILD)/verif/scan_tile
SCAN_TOP_OPTIONS ?=

define scan_run
	@poppy sim -f $(1)/run.f --top dgr_scan_tb --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	  --cache $(SIM_BUILD)/cache > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep '^chain' $(1)/sim.log; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1)/sim.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  scan shift, see $(1)/sim.log"; \
	else \
	  echo "FAIL  scan shift, see $(1)/sim.log"; grep -m 10 ERROR $(1)/sim.log; exit 1; \
	fi
endef

.PHONY: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TILE_NETLIST) --top dgr_tile --clock clk \
	  --hold scan_en=1 --hold rst_n=1 --out $(SCAN_TILE_OUT)
	$(call scan_run,$(SCAN_TILE_OUT))

# the reset synchronizers' flops have an asynchronous set or reset, which no
# scan flop of the kit has, so they stay off the chains. scan_mode bypasses them.
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) --top dgr_top \
	  --clock clk --clock cfg_clk --hold scan_en=1 --hold scan_mode=1 --hold rst_n=1 --hold cfg_rst_n=1 \
	  --unscanned 'u_reset_sync.*' --unscanned 'u_cfg_reset_sync.*' \
	  --model tb/models/fakeram_256x128.v --model tb/models/fakeram_256x64.v --out $(SCAN_TOP_OUT) $(SCAN_TOP_OPTIONS)
	$(call scan_run,$(SCAN_TOP_OUT))

# the bench as sign-off runs it, once signoff/NAME.toml exists
bench:
	@failed=0; \
	for config in $(wildcard signoff/dgr_tile.toml signoff/dgr_top.toml); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_$${name#dgr_} || failed=1; \
	done; \
	exit $$failed

# Counter reads of the register block of release 1.1's sources against the
# sampling edge of the interface specification, at six cfg_clk phases, three
# seeds and both clock grades. COUNTER_READ_SHIFT moves the expected edge.
COUNTER_READ_SHIFT ?= 0
COUNTER_READ_SRC ?= $(GTOP_SRC)
COUNTER_READ_OUT ?= $(SIM_BUILD)/counter_read
COUNTER_READ_RUNS := $(foreach period,0.943 0.893,$(foreach offset,0 0.3 0.801 1.3 2.2 3.7,$(foreach seed,1 2 3,$(period):$(offset):$(seed))))
.PHONY: counter-read
counter-read: g1120-sources
	@mkdir -p $(COUNTER_READ_OUT)
	@printf '%s\n' $(addprefix $(COUNTER_READ_SRC)/rtl/,dgr_pkg.sv dgr_sync.sv dgr_regs_port.sv dgr_regs_core.sv dgr_regs.sv) \
	  verif/dgr_counter_read_tb.sv > $(COUNTER_READ_OUT)/files.f
	@failed=0; for run in $(COUNTER_READ_RUNS); do \
	  IFS=: read -r period offset seed <<< "$$run"; \
	  log=$(COUNTER_READ_OUT)/p$${period}_o$${offset}_s$$seed.log; \
	  poppy sim -f $(COUNTER_READ_OUT)/files.f --top dgr_counter_read_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/cache --seed $$seed +period_ns=$$period +cfg_offset_ns=$$offset +seed=$$seed +reads=300 \
	    +shift=$(COUNTER_READ_SHIFT) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  counter-read period $$period offset $$offset seed $$seed: $$(grep -o '[0-9]* reads checked, [0-9]* errors' $$log)"; \
	  else echo "FAIL  counter-read period $$period offset $$offset seed $$seed, see $$log"; grep -m 3 ERROR $$log; failed=1; fi; \
	done; test $$failed -eq 0

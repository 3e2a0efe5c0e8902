SIM_BUILD := $(BUILD)/tb
SIM_THREADS ?= $(THREADS)
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.943
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/DFFASRHQNx1_ASAP7_75t_R.v \
              tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
REGRESS_CHANNELS ?= 2 4 6

.PHONY: sim-tile sim-top regress bench

test: sim-tile regress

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

# the bench as sign-off runs it, once signoff/NAME.toml exists
bench:
	@failed=0; \
	for config in $(wildcard signoff/dgr_tile.toml signoff/dgr_top.toml); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_$${name#dgr_} || failed=1; \
	done; \
	exit $$failed

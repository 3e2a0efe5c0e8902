# STATUS[3] of the patched copy's register block against its set and clear
# edges, at six cfg_clk phases, three seeds and both clock grades.
# STATUS_FLAG_RTL takes another copy of the register files (a broken one, say).
STATUS_FLAG_RTL ?= $(ECO2_SRC)/rtl
STATUS_FLAG_RUNS := $(foreach period,0.943 0.893,$(foreach offset,0 0.3 0.801 1.3 2.2 3.7,$(foreach seed,1 2 3,$(period):$(offset):$(seed))))
STATUS_FLAG_OUT ?= $(SIM_BUILD)/status_flag
STATUS_FLAG_TB ?= verif/dgr_status_flag_tb.sv

.PHONY: status-flag-edge
status-flag-edge: eco2-sources
	@mkdir -p $(STATUS_FLAG_OUT)
	@printf '%s\n' $(addprefix $(STATUS_FLAG_RTL)/,dgr_pkg.sv dgr_sync.sv dgr_regs_port.sv dgr_regs_core.sv dgr_regs.sv) \
	  $(STATUS_FLAG_TB) > $(STATUS_FLAG_OUT)/files.f
	@failed=0; for run in $(STATUS_FLAG_RUNS); do \
	  IFS=: read -r period offset seed <<< "$$run"; \
	  log=$(STATUS_FLAG_OUT)/p$${period}_o$${offset}_s$$seed.log; \
	  poppy sim -f $(STATUS_FLAG_OUT)/files.f --top dgr_status_flag_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/cache --seed $$seed +period_ns=$$period +cfg_offset_ns=$$offset +seed=$$seed +accesses=400 \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  status-flag-edge period $$period offset $$offset seed $$seed: $$(grep -o '[0-9]* STATUS reads checked' $$log)"; \
	  else echo "FAIL  status-flag-edge period $$period offset $$offset seed $$seed, see $$log"; grep -m 3 ERROR $$log; failed=1; fi; \
	done; test $$failed -eq 0

# The patched bench's status_flag and registers runs on a netlist of the
# patched top, with the kit's cell models, the tile as its RTL and the SRAMs'
# models. The clock gate and reset flops take the models that the RTL runs
# use, so the netlist and the tile share them.
ECO2_NETLIST ?= $(ECO2_BUILD)/results/6_final.v
ECO2_NETLIST_OUT ?= $(SIM_BUILD)/eco2_netlist
ECO2_NETLIST_PERIOD_NS ?= 0.893
ECO2_NETLIST_RUNS := test=status_flag:seed=12 test=registers:seed=8
ECO2_TILE_RTL := dgr_pkg.sv dgr_clock_gate.sv dgr_tile_phasor_table.sv dgr_tile_phasor.sv dgr_tile_phase.sv \
	dgr_tile_cmul.sv dgr_tile_accfile.sv dgr_tile_drain.sv dgr_tile.sv

.PHONY: eco2-bench-netlist
eco2-bench-netlist: eco2-sources
	@test -f $(ECO2_NETLIST) || { echo "FAIL  eco2-bench-netlist: no netlist $(ECO2_NETLIST)"; exit 1; }
	@mkdir -p $(ECO2_NETLIST_OUT)
	$(PYTHON) scripts/gate_cells.py --netlist $(ECO2_NETLIST) --top dgr_top --macro dgr_tile \
	  --macro fakeram_256x128 --macro fakeram_256x64 --macro ICGx1_ASAP7_75t_R --macro DFFASRHQNx1_ASAP7_75t_R \
	  --out $(ECO2_NETLIST_OUT)
	@printf '%s\n' $(addprefix $(ECO2_SRC)/rtl/,$(ECO2_TILE_RTL)) $(ECO2_NETLIST) \
	  $(ECO2_SRC)/tb/dgr_tb_pkg.sv $(ECO2_SRC)/tb/dgr_top_tb.sv > $(ECO2_NETLIST_OUT)/files.f
	@for model in $(SIM_MODELS) $(ECO2_NETLIST_OUT)/cells.v $(ECO2_NETLIST_OUT)/fill.v; do echo "-v $$model" >> $(ECO2_NETLIST_OUT)/files.f; done
	@failed=0; for run in $(ECO2_NETLIST_RUNS); do \
	  args="+$${run//:/ +}"; name=$${run//[:=]/_}; log=$(ECO2_NETLIST_OUT)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(ECO2_NETLIST_OUT)/files.f --top dgr_top_tb --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/cache --seed $(SIM_SEED) $$args +period_ns=$(ECO2_NETLIST_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf 'PASS  netlist %-24s %6.1f s\n' "$$run" "$$seconds"; \
	  else printf 'FAIL  netlist %-24s %6.1f s  see %s\n' "$$run" "$$seconds" "$$log"; grep -m 5 ERROR $$log; failed=1; fi; \
	done; test $$failed -eq 0

# the counters' read edge on release 1.4's patched copy
.PHONY: eco2-counter-read
eco2-counter-read: eco2-sources
	$(MAKE) --no-print-directory counter-read COUNTER_READ_SRC=$(ECO2_SRC) COUNTER_READ_OUT=$(SIM_BUILD)/counter_read_eco2

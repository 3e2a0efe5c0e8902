# Release 1.5: the patched bench's status_flag, shift_capture and registers
# runs on a netlist of the patched top, with the kit's cell models, the tile
# as its RTL and the SRAMs' models, as for release 1.4.
ECO3_NETLIST ?= $(ECO3_BUILD)/results/6_final.v
ECO3_NETLIST_OUT ?= $(SIM_BUILD)/eco3_netlist
ECO3_NETLIST_PERIOD_NS ?= 0.893
ECO3_NETLIST_RUNS := test=status_flag,shift_capture:seed=12 test=registers:seed=8
ECO3_TILE_RTL := dgr_pkg.sv dgr_clock_gate.sv dgr_tile_phasor_table.sv dgr_tile_phasor.sv dgr_tile_phase.sv \
	dgr_tile_cmul.sv dgr_tile_accfile.sv dgr_tile_drain.sv dgr_tile.sv

.PHONY: eco3-bench-netlist
eco3-bench-netlist: eco3-sources
	@test -f $(ECO3_NETLIST) || { echo "FAIL  eco3-bench-netlist: no netlist $(ECO3_NETLIST)"; exit 1; }
	@mkdir -p $(ECO3_NETLIST_OUT)
	$(PYTHON) scripts/gate_cells.py --netlist $(ECO3_NETLIST) --top dgr_top --macro dgr_tile \
	  --macro fakeram_256x128 --macro fakeram_256x64 --macro ICGx1_ASAP7_75t_R --macro DFFASRHQNx1_ASAP7_75t_R \
	  --out $(ECO3_NETLIST_OUT)
	@printf '%s\n' $(addprefix $(ECO3_SRC)/rtl/,$(ECO3_TILE_RTL)) $(ECO3_NETLIST) \
	  $(ECO3_SRC)/tb/dgr_tb_pkg.sv $(ECO3_SRC)/tb/dgr_top_tb.sv > $(ECO3_NETLIST_OUT)/files.f
	@for model in $(SIM_MODELS) $(ECO3_NETLIST_OUT)/cells.v $(ECO3_NETLIST_OUT)/fill.v; do echo "-v $$model" >> $(ECO3_NETLIST_OUT)/files.f; done
	@failed=0; for run in $(ECO3_NETLIST_RUNS); do \
	  args="+$${run//:/ +}"; name=$${run//[:=]/_}; log=$(ECO3_NETLIST_OUT)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(ECO3_NETLIST_OUT)/files.f --top dgr_top_tb --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/cache --seed $(SIM_SEED) $$args +period_ns=$(ECO3_NETLIST_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf 'PASS  netlist %-24s %6.1f s\n' "$$run" "$$seconds"; \
	  else printf 'FAIL  netlist %-24s %6.1f s  see %s\n' "$$run" "$$seconds" "$$log"; grep -m 5 ERROR $$log; failed=1; fi; \
	done; test $$failed -eq 0


# four-state reset check of the patched copy, STATUS[3] and [31:28] included
.PHONY: eco2-xcheck
eco2-xcheck: eco2-sources
	$(call xcheck_run,dgr_top_eco2,dgr_xcheck_top_tb,$(ECO2_SRC_REL),dgr_top_eco2)

# The same check on a top netlist, with the tile as RTL, the SRAM models and
# the kit's cell models. The flag flop is found by its instance name, so that
# a layout netlist can name its spare flop instead of the synthesized one.
ECO2_XCHECK_NETLIST ?= $(ECO2_SYNTH)/$(ECO2).v
ECO2_XCHECK_FLAG ?= *u_regs.u_core.output_stalled*
ECO2_XCHECK_OUT := $(BUILD)/verif/xcheck_$(ECO2)_netlist
ECO2_XCHECK_TILE_FILES = import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))

.PHONY: eco2-xcheck-netlist
eco2-xcheck-netlist: eco2-sources
	@test -f $(ECO2_XCHECK_NETLIST) || { echo "FAIL  xcheck $(ECO2)_netlist: no netlist $(ECO2_XCHECK_NETLIST)"; exit 1; }
	$(PYTHON) scripts/xcheck_netlist.py --netlist $(ECO2_XCHECK_NETLIST) --top $(TOP) --flag '$(ECO2_XCHECK_FLAG)' \
	  --provided $(TILE) --provided 'fakeram_*' --out $(ECO2_XCHECK_OUT)
	$(PYTHON) -c '$(ECO2_XCHECK_TILE_FILES)' $(ECO2_SRC)/designs/dgr_tile_spare.json $(ECO2_SRC_REL) > $(ECO2_XCHECK_OUT)/run.f
	printf '%s\n' $(ECO2_XCHECK_OUT)/flag.svh $(ECO2_SRC_REL)/tb/dgr_tb_pkg.sv $(ECO2_SRC_REL)/tb/dgr_xcheck_top_tb.sv \
	  $(ECO2_XCHECK_NETLIST) >> $(ECO2_XCHECK_OUT)/run.f
	printf -- '-v %s\n' $(ECO2_XCHECK_OUT)/cells.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
	  tb/models/fakeram_256x64.v >> $(ECO2_XCHECK_OUT)/run.f
	$(call xcheck_netlist_run,dgr_xcheck_top_tb,$(ECO2_XCHECK_OUT)/run.f,$(ECO2)_netlist)

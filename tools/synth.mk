FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_EXE ?= gatesyn

# kit libraries by corner, LVT first, since the first file sets the units
asap7_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib.gz))) $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call asap7_libs,SS)
FAST_LIBS := $(call asap7_libs,FF)

# The flow's own list, plus every flop and latch without a scan twin, so
# that all flops come out as DFFHQN and can be swapped for SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# design description
design_json = $(or $($(1)_DESIGN_JSON),designs/$(1).json)
design_value = $(shell $(PYTHON) -c 'import functools, json, sys; value = functools.reduce(lambda node, key: (node or {}).get(key), sys.argv[2].split("."), json.load(open(sys.argv[1]))); value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(value) if isinstance(value, list) else value or "")' $(call design_json,$(1)) $(2))
design_clocks = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(call design_json,$(1)))

# Macros' Liberty (LEVEL_MACRO_SLOW_LIBS) comes after the kit's cells, since
# gatesyn takes its time unit from the first library.
define synth_rules
$(BUILD)/synth/$(2)/$(1).v: $$(call design_value,$(1),files) $$(call design_value,$(1),flow.sdc) \
		$(wildcard constraints/$(1)_*.sdc) tools/synth.tcl $$(call design_json,$(1)) $$($(1)_MACRO_SLOW_LIBS)
	mkdir -p $$(@D)
	@echo "synthesis of $(1) into $$@"
	@SYNTH_TOP=$$(call design_value,$(1),top) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$$(call design_value,$(1),files)" SYNTH_DEFINES="$$(call design_value,$(1),defines) $(3)" \
	SYNTH_SDC=$$(call design_value,$(1),flow.sdc) SYNTH_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_SLOW_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_EXE) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@test "$$(@F)" = "$$(call design_value,$(1),top).v" || cp $$(@D)/$$(call design_value,$(1),top).v $$@
	@grep -E "FLOW-04[0-6]|OUT-012" $$(@D)/synth.log
	@$(PYTHON) scripts/slvt_share.py $$@ | tee $$(@D)/counts.txt; test $$$${PIPESTATUS[0]} -le 1
endef

# Release 1.1: the patched top from its copy of the sources, with the
# release's settings. It runs again only when the inputs change in content.
ECO1_SYNTH := $(BUILD)/synth/dgr_top_eco1
ECO1_SYNTH_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/designs/dgr_top.json)

.PHONY: eco1-synth
eco1-synth: eco1-sources $(dgr_top_MACRO_SLOW_LIBS)
	mkdir -p $(ECO1_SYNTH)
	@files="$(ECO1_SYNTH_FILES)"; \
	inputs=$$(cat $$files $(call design_value,dgr_top,flow.sdc) tools/synth.tcl $(dgr_top_MACRO_SLOW_LIBS) | sha256sum | cut -c1-16); \
	if [ -f $(ECO1_SYNTH)/dgr_top.v ] && [ "$$inputs" = "$$(cat $(ECO1_SYNTH)/inputs 2>/dev/null)" ]; then \
	  echo "synthesis of the patched top is up to date"; exit 0; fi; \
	rm -f $(ECO1_SYNTH)/dgr_top.v $(ECO1_SYNTH)/inputs; \
	echo "synthesis of the patched top into $(ECO1_SYNTH)/dgr_top.v"; \
	SYNTH_TOP=dgr_top SYNTH_OUT=$(ECO1_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$$files" SYNTH_DEFINES="" \
	SYNTH_SDC="$(call design_value,dgr_top,flow.sdc)" SYNTH_LIBS="$(SLOW_LIBS) $(dgr_top_MACRO_SLOW_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }; \
	grep -E "FLOW-04[0-6]|OUT-012" $(ECO1_SYNTH)/synth.log; \
	echo $$inputs > $(ECO1_SYNTH)/inputs
	@$(PYTHON) scripts/slvt_share.py $(ECO1_SYNTH)/dgr_top.v | tee $(ECO1_SYNTH)/counts.txt; test $${PIPESTATUS[0]} -le 1

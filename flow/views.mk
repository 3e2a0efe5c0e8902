# Hand-off views of the macro: merged GDS, abstract, timing views by corner,
# routed netlist, parasitics and each mode's constraints, with the tile's own
# for flat timing.
HANDOFF := $(BUILD)/views

define handoff_sdc
	mkdir -p $(HANDOFF)/sdc
	for mode in func shift; do \
	  $($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc HANDOFF_SDC=$(HANDOFF)/sdc/$(1)_$$mode.sdc || exit 1; \
	done
endef

.PHONY: views top-views handoff-sdc
top-views: $(TOP)-pnr-views

handoff-sdc: top-final tile-final
	$(call handoff_sdc,$(TILE))
	$(call handoff_sdc,$(TOP))

views: tile-views top-views handoff-sdc
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(BUILD)/$$level/results/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/results/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(BUILD)/$$level/results/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_{slow,typ,fast}.lib $(HANDOFF)/$$level/ && \
	  cp $(HANDOFF)/sdc/$${level}_{func,shift}.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	rm -rf $(HANDOFF)/sdc
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

# Read-back of the hand-off views: each level's LEF and Liberty in a
# placement session that places it as a macro, and each level's netlist,
# SPEF and functional constraints in a timing session at both corners.
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_SRAM_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib

.PHONY: views-check
views-check:
	mkdir -p $(HANDOFF)/check
	for level in $(TILE) $(TOP); do \
	  VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(HANDOFF)/$$level/$$level.lef VIEWS_LIB=$(HANDOFF)/$$level/$${level}_slow.lib \
	    VIEWS_MACRO=$$level VIEWS_REPORT=$(HANDOFF)/check/place_$$level.txt \
	    $(PNR_EXE) -exit -no_splash scripts/views_place.tcl > $(HANDOFF)/check/place_$$level.log 2>&1 || exit 1; \
	done
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS) $(VIEWS_SRAM_LIBS) $(HANDOFF)/$(TILE)/$(TILE)_slow.lib"; \
	  [ $$corner = slow ] || libs="$(FAST_LIBS) $(VIEWS_SRAM_LIBS) $(HANDOFF)/$(TILE)/$(TILE)_fast.lib"; \
	  for level in $(TILE) $(TOP); do \
	    VIEWS_LIBS="$$libs" VIEWS_TOP=$$level VIEWS_NETLIST=$(HANDOFF)/$$level/$$level.v VIEWS_SPEF=$(HANDOFF)/$$level/$$level.spef \
	      VIEWS_SDC=$(HANDOFF)/$$level/$${level}_func.sdc VIEWS_REPORT=$(HANDOFF)/check/timing_$${level}_$$corner.txt \
	      sta -no_splash -exit scripts/views_timing.tcl > $(HANDOFF)/check/timing_$${level}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	@cat $(HANDOFF)/check/*.txt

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

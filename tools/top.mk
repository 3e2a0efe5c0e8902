# Synthesis of the top, in place of synth_rules: the tile and the SRAMs stay
# cells of their slow views. gatesyn takes its time unit from the first
# library, so these come after the kit's cells.
TILE_VIEWS ?= $(BUILD)/dgr_tile/views
TOP_SYNTH_LIBS = $(SLOW_LIBS) $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib $(TILE_VIEWS)/dgr_tile_slow.lib

$(BUILD)/synth/dgr_top/dgr_top.v: $(call design_value,dgr_top,files) $(call design_value,dgr_top,flow.sdc) \
		$(wildcard constraints/dgr_top_*.sdc) tools/synth.tcl designs/dgr_top.json $(TILE_VIEWS)/dgr_tile_slow.lib
	mkdir -p $(@D)
	SYNTH_TOP=dgr_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(call design_value,dgr_top,files)" SYNTH_DEFINES="$(call design_value,dgr_top,defines)" \
	SYNTH_SDC=$(call design_value,dgr_top,flow.sdc) SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|OUT-012" $(@D)/synth.log

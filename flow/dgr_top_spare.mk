# Release 1.3: release 1.2's top netlist laid out again against the spare
# tile, with spare groups in the spine strip, on release 1.0's outline and pins
STOP := dgr_top_spare
STOP_BUILD := $(BUILD)/$(STOP)
STOP_RESULTS := $(STOP_BUILD)/results
STOP_SYNTH := $(BUILD)/synth/$(STOP)
STILE_VIEWS := $(STILE_BUILD)/views

# release 1.2's synthesized netlist, with the stages that equivalence reads
$(STOP_SYNTH)/$(STOP).v: $(BUILD)/synth/$(GTOP)/$(GTOP).v
	mkdir -p $(@D)
	rsync -rc --delete --exclude '$(GTOP).v' $(BUILD)/synth/$(GTOP)/ $(@D)/
	cmp -s $< $@ || cp $< $@

# The tile's timing views steer the top's placement, so they count among
# the floorplan's inputs.
dgr_top_spare_FLOORPLAN_INPUTS := $(filter-out $(GTILE_VIEWS)/%,$(dgr_top_g1120_FLOORPLAN_INPUTS)) flow/$(STOP)/config.mk \
	$(STILE_VIEWS)/dgr_tile.lef $(STILE_VIEWS)/dgr_tile_slow.lib $(STILE_VIEWS)/dgr_tile_fast.lib
dgr_top_spare_PLACE_INPUTS := $(dgr_top_g1120_PLACE_INPUTS) flow/common/spares.tcl flow/common/spares_place.tcl flow/$(STOP)/spares.txt
dgr_top_spare_REPORT_SDC := constraints/g1120/dgr_top_func.sdc
dgr_top_spare_CTS_INPUTS := $(filter-out $(GTILE_VIEWS)/%,$(dgr_top_g1120_CTS_INPUTS)) flow/$(STOP)/cts.mk \
	flow/common/spares_post_cts.tcl $(STILE_VIEWS)/dgr_tile_slow.lib $(STILE_VIEWS)/dgr_tile_fast.lib
dgr_top_spare_GLOBAL_ROUTE_INPUTS := $(dgr_top_g1120_GLOBAL_ROUTE_INPUTS) flow/$(STOP)/route.mk
dgr_top_spare_ROUTE_INPUTS := $(dgr_top_g1120_ROUTE_INPUTS) flow/$(STOP)/route.mk
dgr_top_spare_FINAL_INPUTS := $(filter-out $(GTILE_BUILD)/%,$(dgr_top_g1120_FINAL_INPUTS)) flow/$(STOP)/route.mk \
	$(STILE_BUILD)/results/6_final.gds
dgr_top_spare_VIEWS_STAGE := 6_final
$(eval $(call pnr_rules,$(STOP)))

# each stage takes the grade's copy of the sources first
STOP_STAGES := floorplan place detail-place cts global-route route final
.PHONY: $(addprefix spare-top-,$(STOP_STAGES))
$(addprefix spare-top-,$(STOP_STAGES)): spare-top-%: g1120-sources
	$(MAKE) --no-print-directory $(STOP)-pnr-$*

.PHONY: spare-top-function
spare-top-function: g1120-sources
	signoff run signoff/$(STOP).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(STOP)

# Constraints of the top on its synthesized netlist, which is release 1.2's.
# CI routes no spare tile, so the grade tile's views stand in for its
# timing; the two tiles share release 1.0's abstract.
.PHONY: spare-top-early-synth
spare-top-early-synth: g1120-tile-views
	$(MAKE) --no-print-directory g1120-top-synth
	$(MAKE) --no-print-directory $(STOP_SYNTH)/$(STOP).v
	signoff run signoff/$(STOP).toml -D tile_views=$(GTILE_VIEWS) --early $(STOP_SYNTH)/$(STOP).v -j $(THREADS) \
	  --out $(BUILD)/signoff/early_$(STOP)_synth

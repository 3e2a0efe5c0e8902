# Release 1.2: the top at 893 ps, from a copy of the release sources with
# release 1.1's patches and the grade's own, on release 1.0's outline and pins
GTOP := dgr_top_g1120
GTOP_BUILD := $(BUILD)/$(GTOP)
GTOP_SRC := $(GTOP_BUILD)/src
GTOP_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade/*.patch))
GTILE_VIEWS := $(GTILE_BUILD)/views

# The copy is synchronized by content, so that unchanged files keep their
# dates. Each call patches in a folder of its own and synchronizes under a
# lock, so that targets made side by side (CI's lanes) can each make the
# copy. The design description designs/dgr_top_g1120.json names the files
# of this copy.
.PHONY: g1120-sources
g1120-sources:
	mkdir -p $(GTOP_BUILD) && new=$$(mktemp -d $(GTOP_BUILD)/src.new.XXXXXX) && \
	cp -r rtl tb tests model designs $$new/ && \
	for patch in $(GTOP_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	! find $$new -name '*.rej' -o -name '*.orig' | grep . && \
	mkdir -p $(GTOP_SRC) && flock $(GTOP_BUILD)/src.lock rsync -rc --delete $$new/ $(GTOP_SRC)/ && rm -rf $$new

dgr_top_g1120_MACRO_SLOW_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib $(GTILE_VIEWS)/dgr_tile_slow.lib
$(eval $(call synth_rules,$(GTOP),$(GTOP),))

dgr_top_g1120_FLOORPLAN_INPUTS := flow/dgr_top/config.mk flow/$(GTOP)/config.mk flow/dgr_top/floorplan.py flow/dgr_top/macros.tcl \
	flow/$(GTOP)/pins.tcl $(TOP_BUILD)/views/dgr_top.lef flow/dgr_top/pdn.tcl flow/dgr_top/pdn_check.tcl flow/dgr_top/fastroute.tcl \
	flow/common/scan_swap.tcl $(GTILE_VIEWS)/dgr_tile.lef
dgr_top_g1120_PLACE_INPUTS := flow/dgr_top/scan_stitch.tcl flow/common/scan_stitch.tcl
dgr_top_g1120_REPORT_SDC := constraints/g1120/dgr_top_func.sdc
dgr_top_g1120_CTS_INPUTS := flow/$(GTOP)/cts.mk flow/dgr_top/pre_cts.tcl flow/dgr_top/post_cts.tcl flow/common/post_cts.tcl \
	constraints/g1120/dgr_top_common.sdc constraints/g1120/dgr_top_flow.sdc $(GTILE_VIEWS)/dgr_tile_slow.lib $(GTILE_VIEWS)/dgr_tile_fast.lib
dgr_top_g1120_GLOBAL_ROUTE_INPUTS := flow/$(GTOP)/route.mk flow/$(GTOP)/scan_enable.tcl
dgr_top_g1120_ROUTE_INPUTS := flow/$(GTOP)/route.mk flow/dgr_top/route_eco.tcl constraints/g1120/dgr_top_func.sdc \
	constraints/g1120/dgr_top_shift.sdc
dgr_top_g1120_FINAL_INPUTS := flow/$(GTOP)/route.mk flow/dgr_top/final_report.tcl $(GTILE_BUILD)/results/6_final.gds
dgr_top_g1120_VIEWS_STAGE := 6_final
$(eval $(call pnr_rules,$(GTOP)))

# each stage takes the copy of the sources first
GTOP_STAGES := synth floorplan detail-place cts global-route route final
.PHONY: $(addprefix g1120-top-,$(GTOP_STAGES))
g1120-top-synth: g1120-sources
	$(MAKE) --no-print-directory $(BUILD)/synth/$(GTOP)/$(GTOP).v
$(addprefix g1120-top-,$(filter-out synth,$(GTOP_STAGES))): g1120-top-%: g1120-sources
	$(MAKE) --no-print-directory $(GTOP)-pnr-$*

# lock and design checks, on the copy of the sources that the design names
.PHONY: g1120-top-function
g1120-top-function: g1120-sources
	signoff run signoff/$(GTOP).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(GTOP)

# constraints of the top on its synthesized netlist, with the routed grade
# tile's views, which the synthesis also reads
.PHONY: g1120-top-early-synth
g1120-top-early-synth: g1120-tile-views
	$(MAKE) --no-print-directory g1120-top-synth
	signoff run signoff/$(GTOP).toml -D tile_views=$(GTILE_VIEWS) --early $(BUILD)/synth/$(GTOP)/$(GTOP).v -j $(THREADS) \
	  --out $(BUILD)/signoff/early_$(GTOP)_synth

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)

# A stage is built again when its inputs change in content: the flow itself
# goes by dates, and the netlist is given with -o so that it never runs
# synthesis, which also hides a new netlist from it.
pnr_hash = cat $(1) /dev/null | sha256sum | cut -c1-16
pnr_guard = new=$$($(call pnr_hash,$(2))); old=$$(cat $(1).inputs 2>/dev/null); [ "$$new" = "$$old" ] || rm -f $(1)
pnr_stamp = $(call pnr_hash,$(2)) > $(1).inputs

define pnr_rules
$(1)_WORK := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results
$(1)_CONFIG := $(ROOT)/$$(call design_value,$(1),flow.config)
$(1)_PNR_SDC := $$(call design_value,$(1),flow.sdc)
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) \
	RESULTS_DIR=$$($(1)_RESULTS) LOG_DIR=$$($(1)_WORK)/logs \
	REPORTS_DIR=$$($(1)_WORK)/reports OBJECTS_DIR=$$($(1)_WORK)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# netlist and constraints, copied only when they differ
.PHONY: $(1)-pnr-inputs
$(1)-pnr-inputs: $(BUILD)/synth/$(1)/$(1).v
	@test -x "$(PNR_EXE)" || { echo "laypnr not found"; exit 1; }
	mkdir -p $$($(1)_RESULTS)
	cmp -s $$< $$($(1)_RESULTS)/1_2_yosys.v || cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	cmp -s $$($(1)_PNR_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc || cp $$($(1)_PNR_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: $(1)-pnr-floorplan
$(1)-pnr-floorplan: $(1)-pnr-inputs
	@$$(call pnr_guard,$$($(1)_RESULTS)/1_synth.odb,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc)
	$$($(1)_ORFS) $$($(1)_RESULTS)/1_synth.odb
	@$$(call pnr_stamp,$$($(1)_RESULTS)/1_synth.odb,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc)
	@$$(call pnr_guard,$$($(1)_RESULTS)/2_1_floorplan.odb,$$($(1)_FLOORPLAN_INPUTS))
	$$($(1)_ORFS) $$($(1)_RESULTS)/2_floorplan.odb
	@$$(call pnr_stamp,$$($(1)_RESULTS)/2_1_floorplan.odb,$$($(1)_FLOORPLAN_INPUTS))

.PHONY: $(1)-pnr-place
$(1)-pnr-place: $(1)-pnr-floorplan
	@$$(call pnr_guard,$$($(1)_RESULTS)/3_3_place_gp.odb,$$($(1)_PLACE_INPUTS))
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_3_place_gp.odb
	@$$(call pnr_stamp,$$($(1)_RESULTS)/3_3_place_gp.odb,$$($(1)_PLACE_INPUTS))

.PHONY: $(1)-pnr-detail-place
$(1)-pnr-detail-place: $(1)-pnr-place
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $$($(1)_WORK)/$$(call design_value,$(1),top)_placed.def

# named after the design, which is the level's name except in a speed grade
$$($(1)_WORK)/$$(call design_value,$(1),top)_placed.def: $$($(1)_RESULTS)/3_place.odb $(ROOT)/flow/common/placed.tcl $$($(1)_REPORT_SDC)
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/placed.tcl RUN_LOG_NAME_STEM=3_placed \
	  PLACED_SDC=$(ROOT)/$$($(1)_REPORT_SDC) || { rm -f $$@; exit 1; }
	@! grep -H "STA-.* not found" $$($(1)_WORK)/logs/1_synth.log $$($(1)_WORK)/logs/3_placed.log \
	  || { echo "a constraint matches nothing"; rm -f $$@; exit 1; }

# clock tree, with the level's own repair in its POST_CTS_TCL
.PHONY: $(1)-pnr-cts
$(1)-pnr-cts: $(1)-pnr-detail-place
	@$$(call pnr_guard,$$($(1)_RESULTS)/4_1_cts.odb,$$($(1)_CTS_INPUTS))
	$$($(1)_ORFS) $$($(1)_RESULTS)/4_cts.odb
	@$$(call pnr_stamp,$$($(1)_RESULTS)/4_1_cts.odb,$$($(1)_CTS_INPUTS))

.PHONY: $(1)-pnr-global-route
$(1)-pnr-global-route: $(1)-pnr-cts
	@$$(call pnr_guard,$$($(1)_RESULTS)/5_1_grt.odb,$$($(1)_GLOBAL_ROUTE_INPUTS))
	$$($(1)_ORFS) $$($(1)_RESULTS)/5_1_grt.odb
	@$$(call pnr_stamp,$$($(1)_RESULTS)/5_1_grt.odb,$$($(1)_GLOBAL_ROUTE_INPUTS))
	@grep -A12 "GRT-0096" $$($(1)_WORK)/logs/5_1_grt.log | grep "^Total" | tail -1
	@awk '/^Total / {last = $$$$NF; seen = 1} END {exit !(seen && last == 0)}' $$($(1)_WORK)/logs/5_1_grt.log \
	  || { echo "global route: overflow, or no congestion report in $$($(1)_WORK)/logs/5_1_grt.log"; exit 1; }

# detailed route and filler cells
.PHONY: $(1)-pnr-route
$(1)-pnr-route: $(1)-pnr-global-route
	@$$(call pnr_guard,$$($(1)_RESULTS)/5_2_route.odb,$$($(1)_ROUTE_INPUTS))
	$$($(1)_ORFS) $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc
	@$$(call pnr_stamp,$$($(1)_RESULTS)/5_2_route.odb,$$($(1)_ROUTE_INPUTS))

# Final database, DEF, netlist, parasitics and GDS. The flow streams the GDS
# again at every call, and a GDS carries its write time, so it is streamed
# only when the DEF or the final stage's inputs change in content.
.PHONY: $(1)-pnr-final
$(1)-pnr-final: $(1)-pnr-route
	@$$(call pnr_guard,$$($(1)_WORK)/logs/6_report.log,$$($(1)_FINAL_INPUTS))
	$$($(1)_ORFS) $$($(1)_WORK)/logs/6_report.log
	@$$(call pnr_stamp,$$($(1)_WORK)/logs/6_report.log,$$($(1)_FINAL_INPUTS))
	@$$(call pnr_guard,$$($(1)_RESULTS)/6_final.gds,$$($(1)_RESULTS)/6_final.def $$($(1)_FINAL_INPUTS))
	@if [ -f $$($(1)_RESULTS)/6_final.gds ]; then echo "$(1): the GDS is up to date"; else \
	  $$($(1)_ORFS) $$($(1)_RESULTS)/6_final.gds && $$(call pnr_stamp,$$($(1)_RESULTS)/6_final.gds,$$($(1)_RESULTS)/6_final.def $$($(1)_FINAL_INPUTS)); fi

# Views from constraints without their driving cells, which
# write_timing_model would count into every arc. A routed stage is timed
# with extracted wires and its built tree.
$(1)_VIEWS_STAGE ?= 3_place
.PHONY: $(1)-pnr-views
$(1)-pnr-views: $$(if $$(filter 6_final,$$($(1)_VIEWS_STAGE)),$(1)-pnr-final,$(1)-pnr-detail-place)
	mkdir -p $$($(1)_WORK)/views
	grep -v set_driving_cell $$($(1)_RESULTS)/2_floorplan.sdc > $$($(1)_WORK)/views/$(1)_views.sdc
	for corner in slow typ fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner CORNERS=$$$$corner \
	    VIEWS_STAGE=$$($(1)_VIEWS_STAGE) VIEWS_SDC=$$($(1)_WORK)/views/$(1)_views.sdc VIEWS_DIR=$$($(1)_WORK)/views || exit 1; \
	done
endef

# release 1.4: the router's layer range for the ECO's listed nets
ECO2_ROUTE_HOOK := tools/eco_route_layers.tcl

# release 1.5: the router's layer range for the ECO's listed nets
ECO3_ROUTE_HOOK := tools/eco3_route_layers.tcl

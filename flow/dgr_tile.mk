TILE := dgr_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_DEF := $(TILE_BUILD)/$(TILE)_placed.def
TILE_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(eval $(call synth_rules,$(TILE),$(TILE),))
$(foreach channels,2 4 6,$(eval $(call synth_rules,$(TILE),$(TILE)_channels$(channels),DGR_CHANNELS=$(channels))))

dgr_tile_FLOORPLAN_INPUTS := flow/dgr_tile/config.mk flow/dgr_tile/pdn.tcl flow/dgr_tile/pins.tcl \
	flow/common/dont_use.tcl flow/common/scan_swap.tcl constraints/dgr_tile_common.sdc
dgr_tile_PLACE_INPUTS := flow/common/scan_stitch.tcl
dgr_tile_REPORT_SDC := constraints/dgr_tile_func.sdc
$(eval $(call pnr_rules,$(TILE)))
$(eval $(call lec_rules,$(TILE),$(TILE_BUILD)/$(TILE)_placed.v,scan_out,scan_en=0))

.PHONY: tile-synth tile-synth-channels tile-floorplan tile-place tile-detail-place
tile-synth: $(BUILD)/synth/$(TILE)/$(TILE).v
tile-synth-channels: $(foreach channels,2 4 6,$(BUILD)/synth/$(TILE)_channels$(channels)/$(TILE).v)
tile-floorplan: $(TILE)-pnr-floorplan
tile-place: $(TILE)-pnr-place
tile-detail-place: $(TILE)-pnr-detail-place

.PHONY: tile-eqcheck tile-early tile-check tile-picture tile-views
tile-eqcheck: tile-detail-place
	$(MAKE) --no-print-directory $(TILE)-lec

tile-early: tile-detail-place
	signoff run signoff/$(TILE).toml --early $(TILE_DEF)

tile-check: tile-detail-place
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_DEF) --config flow/$(TILE)/config.mk \
	  --synth-area $(BUILD)/synth/$(TILE)/results.txt --lef $(TILE_CELL_LEFS)
	$(PYTHON) scripts/slvt_share.py $(TILE_BUILD)/$(TILE)_placed.v

tile-picture: tile-detail-place
	PICTURE_DEF=$(TILE_DEF) PICTURE_PNG=$(TILE_BUILD)/$(TILE)_placed.png \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(TILE_BUILD)/logs/picture.log flow/common/picture.tcl
tile-views: $(TILE)-pnr-views

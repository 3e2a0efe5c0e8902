include $(dir $(DESIGN_CONFIG))../dgr_tile_g1120/cts.mk

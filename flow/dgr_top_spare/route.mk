include $(dir $(DESIGN_CONFIG))../dgr_top_g1120/route.mk

# Release 1.3: the spare check of both levels' routed databases, and its
# run on release 1.2's databases, which have no spares and must fail it
SPARE_TILE_DEF ?= $(BUILD)/dgr_tile_spare/results/6_final.def
SPARE_TOP_DEF ?= $(BUILD)/dgr_top_spare/results/6_final.def
SPARE_TILE_PLAN := flow/dgr_tile_spare/spares.txt
SPARE_TOP_PLAN := flow/dgr_top_spare/spares.txt
SPARE_TILE_CHAINS := clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1]
SPARE_TOP_CHAINS := clk:scan_in[8]:scan_out[8] cfg_clk:scan_in[9]:scan_out[9]
SPARE_CHECK = $(PYTHON) scripts/spare_check.py --lef $(TILE_CELL_LEFS)

.PHONY: spare-check-tile spare-check-top spare-check-fail spare-check-faults
spare-check-tile:
	$(SPARE_CHECK) --def $(SPARE_TILE_DEF) --plan $(SPARE_TILE_PLAN) --chains "$(SPARE_TILE_CHAINS)"

spare-check-top:
	$(SPARE_CHECK) --def $(SPARE_TOP_DEF) --plan $(SPARE_TOP_PLAN) --chains "$(SPARE_TOP_CHAINS)"

# Only a failed item counts here (status 1): a database that cannot be read
# exits with 2 and fails this target as well.
spare-check-fail:
	@failed=""; \
	$(SPARE_CHECK) --def $(BUILD)/dgr_tile_g1120/results/6_final.def --plan $(SPARE_TILE_PLAN) \
	  --chains "$(SPARE_TILE_CHAINS)"; [ $$? -eq 1 ] || failed="$$failed tile"; \
	$(SPARE_CHECK) --def $(BUILD)/dgr_top_g1120/results/6_final.def --plan $(SPARE_TOP_PLAN) \
	  --chains "$(SPARE_TOP_CHAINS)"; [ $$? -eq 1 ] || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "spare-check-fail: release 1.2 not failed:$$failed"; exit 1; fi; \
	echo "spare-check-fail: both release 1.2 databases fail the spare check"

# Planted faults: one faulty copy of each level's database per item, each
# of which the check must fail on that item
SPARE_FAULTS_OUT ?= $(BUILD)/spare_faults
SPARE_FAULTS = $(PYTHON) scripts/spare_check_faults.py --lef $(TILE_CELL_LEFS)

spare-check-faults:
	$(SPARE_FAULTS) --def $(SPARE_TILE_DEF) --plan $(SPARE_TILE_PLAN) --chains "$(SPARE_TILE_CHAINS)" \
	  --out $(SPARE_FAULTS_OUT)/tile
	$(SPARE_FAULTS) --def $(SPARE_TOP_DEF) --plan $(SPARE_TOP_PLAN) --chains "$(SPARE_TOP_CHAINS)" \
	  --out $(SPARE_FAULTS_OUT)/top

# Release 1.4: the masks that the metal-only change alters, from a layer by
# layer comparison of the start and final GDS, and the spare check of the
# changed top with its used spares
MASK_START ?= $(BUILD)/dgr_top_spare/results/6_final.gds
MASK_FINAL ?= $(BUILD)/dgr_top_eco2/results/6_final.gds
MASK_REPORT ?= $(BUILD)/dgr_top_eco2/reports/mask_list.txt
MASK_ALLOWED := M1 V1 M2 V2 M3 V3 M4 V4 M5
MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py

.PHONY: mask-list mask-list-fail spare-check-eco2 spare-check-eco2-fail
mask-list:
	$(MASK_DIFF) $(MASK_START) $(MASK_FINAL) --allowed $(MASK_ALLOWED) --report $(MASK_REPORT)

# Release 1.3's spares change the base layers, so its top against release
# 1.2's must fail with status 1. Status 2 (a file that cannot be read) fails
# this target as well.
mask-list-fail:
	@$(MASK_DIFF) $(BUILD)/dgr_top_g1120/results/6_final.gds $(BUILD)/dgr_top_spare/results/6_final.gds \
	  --allowed $(MASK_ALLOWED) --report $(BUILD)/dgr_top_eco2/reports/mask_list_g1120.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "mask-list-fail: status $$status, not 1"; exit 1; fi; \
	echo "mask-list-fail: release 1.2 against release 1.3 fails on base layers"

ECO2_DEF ?= $(BUILD)/dgr_top_eco2/results/6_final.def
ECO2_CONNECTIONS ?= flow/dgr_top_eco2/connections.txt

spare-check-eco2:
	$(SPARE_CHECK) --def $(ECO2_DEF) --plan $(SPARE_TOP_PLAN) --chains "$(SPARE_TOP_CHAINS)" --used $(ECO2_CONNECTIONS)

# Without the connection list the used spares read as free spares that are
# wired, which must fail. The planted faults include a listed pin taken off
# its net, as well as one fault per item in the free spares.
spare-check-eco2-fail:
	$(SPARE_FAULTS) --def $(ECO2_DEF) --plan $(SPARE_TOP_PLAN) --chains "$(SPARE_TOP_CHAINS)" \
	  --used $(ECO2_CONNECTIONS) --out $(SPARE_FAULTS_OUT)/eco2

# Conger-DGR build
#
#   make test       model tests, both benches on RTL, CHANNELS regression
#   make place      both levels through placement
#   make signoff    every level from a clean checkout to GDS, the ECO of release 1.1,
#                   the speed grade of release 1.2, the spare base of release 1.3 and
#                   the metal-only ECOs of releases 1.4 and 1.5 included, then sign-off
#   make views      hand-off views of the routed macro

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all test place signoff clean

all: test

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard flow/*.mk))
include $(sort $(wildcard tb/*.mk))

clean:
	rm -rf $(BUILD)/*

# Continuous integration (.ci/run makes each step and counts). One step
# makes lists of targets side by side. A top bench's build is one large
# compile on one core for most of its time, so each bench's sign-off run
# has a lane of its own from the start; the top's function checks and
# release 1.5's patched bench, the longest, set the step's time. Release
# 1.4's patched bench, which release 1.5's contains, runs in its sign-off
# run in make signoff. The flow's checks follow two syntheses that
# all of them read, then split into three lanes: release 1.0's tile and
# top with every simulator run (the simulator's cache is shared), the
# grade's tile and tops, and the spare tile.
FLOW_CHECKS_START := $(BUILD)/dgr_tile/outline.mk $(BUILD)/synth/dgr_tile_g1120/dgr_tile_g1120.v
FLOW_CHECKS_TOP := test g1120-limits counter-read g1120-xcheck eco2-xcheck eco2-counter-read status-flag-edge \
	eco3-xcheck eco3-counter-read eco3-status-flag-edge \
	tile-detail-place tile-check tile-equiv scan-shift-tile tile-early top-early-synth top-floorplan-check
FLOW_CHECKS_GRADE := g1120-tile-check g1120-tile-equiv g1120-tile-early g1120-top-early-synth spare-top-early-synth
FLOW_CHECKS_SPARE := spare-fixes spare-tile-check spare-check-tile-placed spare-tile-equiv spare-tile-early
CHECK_STEPS := function-and-flow
CI_LOGS := $(BUILD)/ci

.PHONY: check check-steps function-tile function-top top-early-synth flow-checks $(CHECK_STEPS)
check: $(CHECK_STEPS)

check-steps:
	@echo $(CHECK_STEPS)

function-and-flow: export FUNCTION_THREADS := 7
function-and-flow:
	$(call ci_lanes,,function-top,model-test-eco3 function-eco3-ci g1120-tile-function g1120-top-function spare-tile-function spare-top-function,\
	  function-tile model-test-eco1 function-eco1-ci model-test-eco2,flow-checks)

flow-checks:
	$(call ci_lanes,$(FLOW_CHECKS_START),$(FLOW_CHECKS_TOP),$(FLOW_CHECKS_GRADE),$(FLOW_CHECKS_SPARE))

# $(1) made first, in its order, then up to four lists of targets side by
# side, each in its order. Every target is made whatever failed before it.
# Each target writes to a log of its own in $(CI_LOGS) (a file under its
# base name), and the step prints a line for each target, then the end of
# each failed target's log.
define ci_lanes
	@mkdir -p $(CI_LOGS) && rm -f $(CI_LOGS)/$@.failed
	@run() { local target=$$1 log=$(CI_LOGS)/$$(basename $$1).log start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    echo "PASS $$(basename $$target) ($$((SECONDS - start)) s)"; \
	  else \
	    echo "FAIL $$(basename $$target) ($$((SECONDS - start)) s)"; echo $$(basename $$target) >> $(CI_LOGS)/$@.failed; \
	  fi; }; \
	for target in $(1); do run $$target; done; \
	for lane in "$(2)" "$(3)" "$(4)" "$(5)"; do \
	  for target in $$lane; do run $$target; done & \
	done; wait
	@! test -s $(CI_LOGS)/$@.failed || { \
	  for target in $$(cat $(CI_LOGS)/$@.failed); do echo "last lines of $(CI_LOGS)/$$target.log:"; tail -n 20 $(CI_LOGS)/$$target.log; done; \
	  echo "failed:" $$(cat $(CI_LOGS)/$@.failed); exit 1; }
endef

# bench, lock, mutants and coverage of each level, as sign-off judges them
FUNCTION_THREADS ?= $(THREADS)
function-tile function-top: function-%:
	signoff run signoff/dgr_$*.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/function_$*

# constraints of the top on its synthesized netlist, with the placed tile's views
top-early-synth: tile-views $(BUILD)/synth/dgr_top/dgr_top.v
	signoff run signoff/dgr_top.toml -D tile_views=$(BUILD)/dgr_tile/views --early $(BUILD)/synth/dgr_top/dgr_top.v -j $(THREADS) \
	  --out $(BUILD)/signoff/early_top_synth

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the checks that it does not make. Each step runs even when an earlier one
# failed, and the last line counts the failures. The tiles' reports come
# before the sign-off runs, so that no GDS can be written after its own
# run. The grade's top takes its pins from release 1.0's abstract, so the
# release's views are built first.
SIGNOFF_STEPS := signoff-build tile-check tile-reports g1120-tile-check g1120-tile-reports spare-tile-check spare-tile-reports \
	signoff-tile signoff-top signoff-eco1 signoff-g1120-tile signoff-g1120-top signoff-spare-tile signoff-spare-top signoff-eco2 signoff-eco3 \
	top-floorplan-check top-flat-timing top-insertion top-accfile top-check top-outline top-ir-columns views-check release-checksums \
	eco1-floorplan-check eco1-flat-timing eco1-insertion eco1-ir-columns eco1-views-check \
	g1120-floorplan-check g1120-flat-timing g1120-insertion g1120-accfile g1120-top-check g1120-top-outline g1120-ir-columns g1120-views-check \
	spare-check-tile spare-check-top spare-check-fail spare-check-faults spare-floorplan-check spare-flat-timing spare-insertion spare-accfile \
	spare-top-check spare-top-outline spare-ir-columns spare-block-slack spare-views-check \
	signoff-scan-tile signoff-scan-top eco1-scan-shift g1120-scan-shift-tile g1120-scan-shift-top spare-scan-shift-tile spare-scan-shift-top \
	eco2-terms-start eco2-terms eco2-wires mask-list mask-list-fail spare-check-eco2 spare-check-eco2-fail eco2-floorplan-check \
	eco2-flat-timing eco2-insertion eco2-accfile eco2-top-check eco2-top-outline eco2-ir-columns eco2-block-slack eco2-views-check \
	eco2-scan-shift eco2-bench-netlist signoff-eco2-xcheck-netlist \
	eco3-wires eco3-mask-list spare-check-eco3 spare-check-eco3-fail eco3-floorplan-check eco3-flat-timing eco3-insertion \
	eco3-accfile eco3-top-check eco3-top-outline eco3-ir-columns eco3-block-slack eco3-views-check eco3-scan-shift \
	eco3-bench-netlist signoff-eco3-xcheck-netlist \
	xcheck eco1-xcheck g1120-xcheck spare-xcheck eco2-xcheck eco3-xcheck counter-read eco2-counter-read eco3-counter-read \
	status-flag-edge eco3-status-flag-edge

# Releases 1.0 to 1.5 rebuilt against their records: routed DEFs and
# every view but the GDS, which carries its write time and is judged again
# by sign-off.
.PHONY: release-checksums
release-checksums:
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_0.rst --root $(HANDOFF) --exclude-suffix .gds
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_1.rst --root $(ECO1_BUILD)/views --exclude-suffix .gds
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_2.rst --root $(BUILD) --prefix dgr_
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_2.rst --root $(BUILD) --prefix views_g1120/ --exclude-suffix .gds
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_3.rst --root $(BUILD) --prefix dgr_
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_3.rst --root $(BUILD) --prefix views_spare/ --exclude-suffix .gds
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_4.rst --root $(BUILD) --prefix dgr_top_eco2/
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_4.rst --root $(BUILD) --prefix views_eco2/ --exclude-suffix .gds
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_5.rst --root $(BUILD) --prefix dgr_top_eco3/
	$(PYTHON) scripts/release_checksums.py --record runs/release_1_5.rst --root $(BUILD) --prefix views_eco3/ --exclude-suffix .gds

.PHONY: signoff signoff-build signoff-tile signoff-top signoff-scan-tile signoff-scan-top
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

signoff-build: clean
	$(MAKE) --no-print-directory tile-final tile-views tile-routed-picture top-final top-routed-picture views eco1-final eco1-picture eco1-views \
	  g1120-tile-final g1120-tile-routed-picture g1120-views g1120-top-routed-picture \
	  spare-tile-final spare-tile-routed-picture spare-views spare-top-routed-picture \
	  eco2-final eco2-picture eco2-views eco3-final eco3-picture eco3-views

signoff-tile:
	signoff run signoff/dgr_tile.toml -j $(THREADS) --record --out $(BUILD)/signoff/dgr_tile

signoff-top:
	signoff run signoff/dgr_top.toml -j $(THREADS) --record --out $(BUILD)/signoff/dgr_top

signoff-scan-tile:
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(BUILD)/dgr_tile/results/6_final.v

signoff-scan-top:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TILE_NETLIST=$(BUILD)/dgr_tile/results/6_final.v \
	  SCAN_TOP_NETLIST=$(BUILD)/dgr_top/results/6_final.v

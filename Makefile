# Conger-DGR build
#
#   make test       model tests, both benches on RTL, CHANNELS regression
#   make place      both levels through placement
#   make signoff    every level from a clean checkout to GDS, then sign-off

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

# continuous integration, step by step (.ci/run runs each one and counts)
CHECK_STEPS := test function-tile function-top tile-detail-place tile-check tile-equiv scan-shift-tile tile-early top-early-synth

.PHONY: check check-steps function-tile function-top top-early-synth
check: $(CHECK_STEPS)

check-steps:
	@echo $(CHECK_STEPS)

# bench, lock, mutants and coverage of each level, as sign-off judges them
function-tile function-top: function-%:
	signoff run signoff/dgr_$*.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_$*

# constraints of the top on its synthesized netlist, with the placed tile's views
top-early-synth: tile-views $(BUILD)/synth/dgr_top/dgr_top.v
	signoff run signoff/dgr_top.toml -D tile_views=$(BUILD)/dgr_tile/views --early $(BUILD)/synth/dgr_top/dgr_top.v --out $(BUILD)/signoff/early_top_synth

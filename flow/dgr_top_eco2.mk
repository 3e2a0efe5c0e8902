# Release 1.4: metal-only ECO on the routed top of release 1.3. The RTL,
# bench, model and four-state check changes stand as patches in eco/
# (status_flag_*), applied here after release 1.1's to a copy of the release
# sources, so that releases 1.0 to 1.3 still build unchanged.
ECO2 := dgr_top_eco2
ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_SRC_REL := $(patsubst $(ROOT)/%,%,$(ECO2_SRC))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/status_flag_*.patch))
ECO2_SYNTH := $(BUILD)/synth/$(ECO2)

# The copy is synchronized by content, so that unchanged files keep their
# dates. The design description designs/dgr_top_eco2.json names its files.
.PHONY: eco2-sources
eco2-sources:
	rm -rf $(ECO2_BUILD)/src.new && mkdir -p $(ECO2_BUILD)/src.new
	cp -r rtl tb tests model designs verif $(ECO2_BUILD)/src.new/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_BUILD)/src.new < $$patch || exit 1; done
	! find $(ECO2_BUILD)/src.new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete $(ECO2_BUILD)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2_BUILD)/src.new

# the patched copy synthesized with the grade's settings: sign-off's
# files.synth, which equivalence compares with the ECO's netlist
dgr_top_eco2_MACRO_SLOW_LIBS := $(dgr_top_g1120_MACRO_SLOW_LIBS)
$(eval $(call synth_rules,$(ECO2),$(ECO2),))
.PHONY: eco2-synth
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory $(ECO2_SYNTH)/$(ECO2).v

# lock and design of the patched copy
.PHONY: eco2-function
eco2-function: eco2-sources
	signoff run signoff/$(ECO2).toml --only lock,design -j 2 --out $(BUILD)/signoff/function_$(ECO2)

# bench, lock, mutants and coverage of the patched copy
.PHONY: function-eco2
function-eco2: eco2-sources
	signoff run signoff/$(ECO2).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_eco2

# Lock, design and bench of the patched copy for CI. Mutants and coverage
# run in make signoff (function-eco2).
.PHONY: function-eco2-ci
function-eco2-ci: eco2-sources
	signoff run signoff/$(ECO2).toml --only lock,design,bench -j 7 --out $(BUILD)/signoff/function_eco2_ci

# the reference model's tests on the patched copy, STATUS[3] and [31:28] included
.PHONY: model-test-eco2
model-test-eco2: eco2-sources
	mkdir -p $(BUILD)/model
	$(PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache_eco2 $(ECO2_SRC)/model

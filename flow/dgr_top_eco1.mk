# Release 1.1: ECO 1 on the routed top of release 1.0. The RTL, bench and
# test-input changes stand as patches in eco/, applied here to a copy of the
# release sources, so that the release itself still builds unchanged.
ECO1 := dgr_top_eco1
ECO1_BUILD := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_SRC_REL := $(patsubst $(ROOT)/%,%,$(ECO1_SRC))
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb tests designs model

# The copy is made afresh in a scratch folder and synchronized by content, so
# that unchanged files keep their dates. Paths in the copy's design
# description are rewritten to point into the copy.
ECO1_REWRITE = import json, os, sys; \
	path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	moved = lambda name: f"{prefix}/{name}" if os.path.exists(os.path.join(os.path.dirname(os.path.dirname(path)), name)) else name; \
	design["files"] = [moved(name) for name in design["files"]]; \
	design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]; \
	design["model"] = moved(design["model"]); \
	open(path, "w").write(json.dumps(design, indent=2) + "\n")

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_BUILD)/src.new && mkdir -p $(ECO1_BUILD)/src.new
	cp -r $(ECO1_COPIED) $(ECO1_BUILD)/src.new/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_BUILD)/src.new < $$patch || exit 1; done
	! find $(ECO1_BUILD)/src.new -name '*.rej' -o -name '*.orig' | grep .
	$(PYTHON) -c '$(ECO1_REWRITE)' $(ECO1_BUILD)/src.new/designs/dgr_top.json $(ECO1_SRC_REL)
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1_BUILD)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1_BUILD)/src.new

# bench, lock, mutants and coverage of the patched copy
.PHONY: function-eco1
function-eco1: eco1-sources
	signoff run signoff/$(ECO1).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_eco1

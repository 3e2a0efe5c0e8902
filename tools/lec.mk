LEC_EXE ?= eqcheck
LEC_WALL ?= 1800

comma := ,
space := $(subst ,, )

# eqcheck refuses a path through a link, so the job runs in the real build folder
define lec_rules
$(1)_LEC := $$(realpath $(BUILD))/lec/$(1)

.PHONY: $(1)-lec
$(1)-lec: $(2)
	rm -rf $$($(1)_LEC) && mkdir -p $$($(1)_LEC)/ref $$($(1)_LEC)/net
	$(SYNTH_EXE) ref --top $$(call design_value,$(1),top) $$(addprefix --lib ,$(SLOW_LIBS) $$($(1)_MACRO_SLOW_LIBS)) \
	  $$(addprefix -D ,$$(call design_value,$(1),defines)) $(addprefix --remove-port ,$(3)) \
	  --findings $$($(1)_LEC)/ref/findings.txt -o $$($(1)_LEC)/ref/ref.v $$(call design_value,$(1),files) \
	  > $$($(1)_LEC)/ref.log 2>&1 || { tail $$($(1)_LEC)/ref.log; exit 1; }
	$(PYTHON) tools/lec_netlist.py $(2) $$($(1)_LEC)/net/net.v $(addprefix --remove-port ,$(3))
	cp -r $(BUILD)/synth/$(1)/stages $$($(1)_LEC)/stages
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$$(call design_value,$(1),top)'"; \
	  echo "verilog_design2_top: '$$(call design_value,$(1),top)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $(SLOW_LIBS) $$($(1)_MACRO_SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$$(call design_clocks,$(1)))]"; \
	  $$(if $$(word 2,$$(call design_clocks,$(1))),echo "control_rule: off";) \
	  echo "constants: {$$(subst =,: ,$$(subst $$(space),$$(comma) ,$(4)))}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(LEC_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$($(1)_LEC)/job.yaml
	cd $$($(1)_LEC) && $(LEC_EXE) --config job.yaml > run.log 2>&1; status=$$$$?; tail -3 run.log; \
	  echo "eqcheck exit $$$$status"; test $$$$status -eq 0
endef

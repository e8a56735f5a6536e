# equivalence of each level's synthesized netlist against its RTL: a reference written by the
# synthesis tool, then a proof by the equivalence tool in the build's real folder (it refuses links)
EQUIVALENCE_WALL_S ?= 900
EQUIVALENCE_LEVELS ?= mce_channel

.PHONY: equivalence $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))
equivalence: $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))

$(addprefix equivalence-,$(EQUIVALENCE_LEVELS)): equivalence-%: $(BUILD)/%/1_synth.v
	@dir=$$(realpath -m $(BUILD))/equivalence/$*; rm -rf $$dir; mkdir -p $$dir/in; \
	cp $(BUILD)/$*/1_synth.v $$dir/in/net.v; cp -r $(BUILD)/$*/1_synth_stages $$dir/in/stages; \
	$(SYNTH_TOOL) ref --top $* $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  $(foreach box,$(EQUIVALENCE_BOXES_$*),--blackbox $(box)) \
	  --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(RTL_FILES) > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; } > $$dir/job.yaml; \
	cd $$dir && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	grep -m1 "Verdict" equivalence.log; \
	if [ $$status -eq 0 ]; then echo "equivalence of $*: PASS"; exit 0; fi; \
	cd $(CURDIR); \
	if [ $$status -eq 2 ] && grep -q "^equivalence/$*[[:space:]]" signoff/pending; then echo "equivalence of $*: not proved (exit $$status), listed in signoff/pending"; exit 0; fi; \
	echo "equivalence of $*: not proved (exit $$status) and not in signoff/pending"; exit 1

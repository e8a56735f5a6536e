# equivalence of each level's last netlist against its RTL: a reference written by the synthesis
# tool, then a proof by the equivalence tool in the build's real folder, since it refuses links
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 3
EQUIVALENCE_LEVELS ?= mce_channel mce_top
space := $(subst ,, )

# the last netlist that the flow builds in CI at each level
EQUIVALENCE_STAGE_mce_channel ?= 6_final
EQUIVALENCE_STAGE_mce_top ?= 6_final

# wall budget of each proof; the proofs end in 20 to 90 s, and the partition's case in about 3.5 minutes
# on a machine loaded to about 8
EQUIVALENCE_WALL_S_mce_channel ?= 300
EQUIVALENCE_WALL_S_mce_top ?= 300
EQUIVALENCE_WALL_S_case ?= 2400

# resets and clocks
# Every run starts from the reset, held for so many clock ticks that each reset pipeline has
# cleared, with the partition's root gate open as the top holds it in reset.
EQUIVALENCE_RESET_mce_channel = rst_n: 0, clk_en: 1, bist_mode: 0
EQUIVALENCE_RESET_CYCLES_mce_channel = 8
EQUIVALENCE_CLOCKS_mce_channel = clk
EQUIVALENCE_RESET_mce_top = rst_n: 0, hresetn: 0, trst_n: 0
EQUIVALENCE_RESET_CYCLES_mce_top = 16
EQUIVALENCE_CLOCKS_mce_top = clk hclk tck test_clk

# the functional mode; the scan path itself is covered by the scan shift simulation
EQUIVALENCE_CONSTANTS = scan_en: 0, test_mode: 0
EQUIVALENCE_REMOVED_PORTS = scan_out

# the partition is a box at the top, compared at its pins
EQUIVALENCE_LIBS_mce_top = $(BUILD)/mce_channel/views/mce_channel_slow.lib
EQUIVALENCE_LEFS_mce_top = $(BUILD)/mce_channel/routed_views/mce_channel.lef

# The equivalence tool traces clocks through buffers, inverters and clock gates alone, so behind the
# root clock multiplexers (AO22 kit cells) no register has a named clock, and no relation is found.
# Both designs take a buffer from the functional input in their place, which test_mode = 0 selects;
# the multiplexers' select and test inputs go unchecked.
EQUIVALENCE_CLOCK_MUXES_mce_top = u_core_clock_mux.u_mux $(foreach root,ahb tap,u_clock_reset.u_$(root)_clock_mux.u_mux)

# cells without logic that the placed and routed netlists hold
EQUIVALENCE_PHYSICAL_CELLS = TAPCELL% FILLER% DECAP%

# the netlist of a stage: the synthesized one as written, a layout stage's from its DEF
equivalence_source = $(if $(filter 1_synth,$(2)),$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/$(2).odb)

# $(1) level, $(2) stage, $(3) job folder, $(4) wall budget
# The scan outputs are taken off both designs, since the chains are stitched only in layout.
define equivalence_prepare
dir=$$(realpath -m $(3)); rm -rf $$dir; mkdir -p $$dir/in; \
if [ "$(2)" = 1_synth ]; then \
  cp $(BUILD)/$(1)/1_synth.v $$dir/in/net_flow.v; \
else \
  NETLIST_DEF=$(BUILD)/$(1)/$(2).def NETLIST_OUT=$$dir/in/net_flow.v NETLIST_LEFS='$(MACRO_LEFS) $(EQUIVALENCE_LEFS_$(1))' \
    openroad -exit -no_init scripts/def_netlist.tcl > $$dir/netlist.log 2>&1 || { tail -5 $$dir/netlist.log; exit 1; }; \
fi; \
perl tools/equivalence_netlist.pl $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
  $(addprefix --mux-to-buffer ,$(EQUIVALENCE_CLOCK_MUXES_$(1))) $$dir/in/net_flow.v $$dir/in/net.v || exit 1; \
rm $$dir/in/net_flow.v; \
cp -r $(BUILD)/$(1)/1_synth_stages $$dir/in/stages; \
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(EQUIVALENCE_LIBS_$(1)),--lib $(lib)) \
  --remove-port $(EQUIVALENCE_REMOVED_PORTS) --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(RTL_FILES) > $$dir/ref.log 2>&1 \
  || { tail -5 $$dir/ref.log; exit 1; }; \
$(if $(EQUIVALENCE_CLOCK_MUXES_$(1)),perl tools/equivalence_netlist.pl $(addprefix --mux-to-buffer ,$(EQUIVALENCE_CLOCK_MUXES_$(1))) \
  $$dir/in/ref.v $$dir/in/ref_cut.v && mv $$dir/in/ref_cut.v $$dir/in/ref.v || exit 1;) \
physical=$$(grep -oE '^\s*($(subst %,[A-Za-z0-9_]*,$(subst $(space),|,$(EQUIVALENCE_PHYSICAL_CELLS))))\s' $$dir/in/net.v | sort -u | tr -d ' '); \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(abspath $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(EQUIVALENCE_LIBS_$(1))) | sed 's/, $$//')]"; \
  echo "mode: reset"; \
  echo "reset: {$(EQUIVALENCE_RESET_$(1))}"; \
  echo "reset_cycles: $(EQUIVALENCE_RESET_CYCLES_$(1))"; \
  echo "constants: {$(EQUIVALENCE_CONSTANTS)}"; \
  echo "clock: [$$(printf "'%s', " $(EQUIVALENCE_CLOCKS_$(1)) | sed 's/, $$//')]"; \
  $(if $(word 2,$(EQUIVALENCE_CLOCKS_$(1))),echo "control_rule: off";) \
  echo "clock_gates: as_enables"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  if [ -n "$$physical" ]; then echo "ignored_cells: [$$(printf "'%s', " $$physical | sed 's/, $$//')]"; fi; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIVALENCE_THREADS)"; \
  echo "budget_wall_s: $(4)"; } > $$dir/job.yaml
endef

# $(1) job folder; leaves the tool's exit code in status
define equivalence_run
start=$$(date +%s); cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; cd $(CURDIR); \
grep -m1 'Verdict' $(1)/equivalence.log || echo "no verdict in $(1)/equivalence.log"; \
echo "exit $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: equivalence equivalence-case $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))
equivalence: $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))

# a proof that ends without an answer passes only while signoff/pending lists equivalence/LEVEL,
# and a listed level that is proved fails until its row goes
define equivalence_level
equivalence-$(1): $(call equivalence_source,$(1),$(EQUIVALENCE_STAGE_$(1))) $(EQUIVALENCE_LIBS_$(1))
	@echo "equivalence of $(1) at $(EQUIVALENCE_STAGE_$(1))"
	@$$(call equivalence_prepare,$(1),$(EQUIVALENCE_STAGE_$(1)),$(EQUIVALENCE_DIR)/$(1),$(EQUIVALENCE_WALL_S_$(1)))
	@$$(call equivalence_run,$(EQUIVALENCE_DIR)/$(1)); \
	listed=0; grep -q "^equivalence/$(1)[[:space:]]" signoff/pending && listed=1; \
	if [ $$$$status -eq 0 ] && [ $$$$listed -eq 1 ]; then \
	  echo "equivalence of $(1): PASS, so its row in signoff/pending must go"; exit 1; fi; \
	if [ $$$$status -eq 0 ]; then echo "equivalence of $(1): PASS"; exit 0; fi; \
	if [ $$$$status -eq 2 ] && [ $$$$listed -eq 1 ]; then \
	  echo "equivalence of $(1): not proved (exit 2), listed in signoff/pending"; exit 0; fi; \
	echo "equivalence of $(1): FAIL (exit $$$$status)"; exit 1
endef
$(foreach level,$(EQUIVALENCE_LEVELS),$(eval $(call equivalence_level,$(level))))

# each level's job on its netlist with one gate changed must find the difference (exit 1): the
# first two-input NAND that drives one of the level's case ports, or the first of all where none are
# named, becomes a NOR
# The partition's synthesized netlist serves: its ports get buffers only after placement, so a NAND
# still drives them there. A port buffer turned into an inverter in the routed partition left the job
# undecided after 900 s, and the top's placed netlist had not ended after 18 minutes.
EQUIVALENCE_CASE_LEVELS ?= mce_channel
EQUIVALENCE_CASE_STAGE_mce_channel ?= 1_synth
EQUIVALENCE_CASE_STAGE_mce_top ?= 3_place
EQUIVALENCE_CASE_PORTS_mce_channel = (pc_req|fab_rsp)_[a-z]+
EQUIVALENCE_CASE_PORTS_mce_top =

.PHONY: $(addprefix equivalence-case-,$(EQUIVALENCE_CASE_LEVELS))
equivalence-case: $(addprefix equivalence-case-,$(EQUIVALENCE_CASE_LEVELS))

define equivalence_case
equivalence-case-$(1): $(call equivalence_source,$(1),$(EQUIVALENCE_CASE_STAGE_$(1))) $(EQUIVALENCE_LIBS_$(1))
	@echo "equivalence case of $(1) at $(EQUIVALENCE_CASE_STAGE_$(1))"
	@$$(call equivalence_prepare,$(1),$(EQUIVALENCE_CASE_STAGE_$(1)),$(EQUIVALENCE_DIR)/case_$(1),$(EQUIVALENCE_WALL_S_case))
	@net=$(EQUIVALENCE_DIR)/case_$(1)/in/net.v; \
	line=$$$$(awk '/^ *NAND2x(1|1p5|2|p33|p67)_ASAP7_75t_[A-Z]+ /{start = NR} \
	  start && /\.Y\($(or $(EQUIVALENCE_CASE_PORTS_$(1)),[^()]+)(\[[0-9]+\])? *\)/{print start; exit} /\);/{start = 0}' $$$$net); \
	test -n "$$$$line" || { echo "equivalence case of $(1): no NAND2 to change"; exit 1; }; \
	sed -i "$$$${line}s/NAND2x/NOR2x/" $$$$net; \
	echo "line $$$$line of the netlist now reads: $$$$(sed -n "$$$${line}p" $$$$net | cut -c1-80)"; \
	$$(call equivalence_run,$(EQUIVALENCE_DIR)/case_$(1)); \
	if [ $$$$status -eq 1 ]; then echo "equivalence case of $(1): NOT EQUIVALENT, as it must be"; exit 0; fi; \
	echo "equivalence case of $(1): exit $$$$status where exit 1 was due"; exit 1
endef
$(foreach level,$(EQUIVALENCE_CASE_LEVELS),$(eval $(call equivalence_case,$(level))))

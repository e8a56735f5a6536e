BUILD ?= build
include tools/checks_tools.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_CELLS = $(CHECKS_DIR)/cells
CHECK_PYTHON ?= python3
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 3
CHECK_RTL = $(sort $(wildcard rtl/*.sv))
CHECK_ENV = env FOUR_STATE_SIM='$(FOUR_STATE_SIM)' BENCH_BUILD='$(BENCH_BUILD)'
EXPECT_FAIL = scripts/expect_fail.sh
MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

# the netlists and parasitics that sign-off judged; a stage's netlist may be named instead
CHANNEL_NETLIST ?= $(BUILD)/signoff/mce_channel/layout/final.v
TOP_NETLIST ?= $(BUILD)/signoff/mce_top/layout/final.v
CHANNEL_REPORT ?= $(BUILD)/signoff/mce_channel/report.json
TOP_REPORT ?= $(BUILD)/signoff/mce_top/report.json
FLAT_CORNERS = SS FF
CHANNEL_SPEF_SS ?= $(BUILD)/signoff/mce_channel/parasitics/SS.spef
CHANNEL_SPEF_FF ?= $(BUILD)/signoff/mce_channel/parasitics/FF.spef
TOP_SPEF_SS ?= $(BUILD)/signoff/mce_top/parasitics/SS.spef
TOP_SPEF_FF ?= $(BUILD)/signoff/mce_top/parasitics/FF.spef
FLAT_MODES = func shift capture bist
CHANNEL_COPIES = u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5 u_channel6 u_channel7

.PHONY: risk-paths signoff signoff-runs checks checks-rtl checks-cases check-reset-rtl check-reset-netlist check-scan check-bist-rtl \
  check-slice case-slice check-bist-netlist check-slvt check-floorplan-final check-clock-slew check-flat-timing check-ir-drop case-reset case-scan \
  case-scan-netlist case-scan-list case-bist check-bist-reset-edges case-bist-reset-edges check-cut-write case-cut-write case-slvt case-flat-timing case-flat-timing-missing case-ir-drop case-clock-slew case-floorplan-scan case-pending check-scan-flops case-scan-flops

# the own checks on what sign-off judged, those that run before there is a layout, and each check on its
# bad input, where a case passes only when its check fails
FINAL_CHECKS = check-reset-netlist check-scan check-bist-netlist check-slvt check-floorplan-final check-clock-slew \
  check-flat-timing check-ir-drop check-idle-power
RTL_CHECKS = check-reset-rtl check-bist-rtl check-bist-reset-edges check-cut-write check-slice check-coverage-top check-scan-flops
CHECK_CASES = case-reset case-slice case-scan case-scan-netlist case-scan-list case-chain-list case-bist case-slvt case-flat-timing case-flat-timing-missing \
  case-ir-drop case-clock-slew case-floorplan-scan check-floorplan-case case-idle-power case-coverage-top case-hold-delay case-pending \
  case-scan-flops case-bist-reset-edges case-cut-write

# every target of a list runs with its own log, whatever the others gave, and the list fails if one failed
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
define run_each
@mkdir -p $(2); passed=0; failed=0; failures=; \
for target in $(1); do \
  start=$$(date +%s); \
  if $(CHECK_MAKE) $$target > $(2)/$$target.log 2>&1; then result=passed; passed=$$((passed + 1)); \
  else result=FAILED; failed=$$((failed + 1)); failures="$$failures $$target"; fi; \
  echo "== $$target $$result in $$(( $$(date +%s) - start )) s, log $(2)/$$target.log"; \
  grep -E '^(PASS|FAIL)' $(2)/$$target.log | sed 's/^/  /'; \
done; \
if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
echo "$(3): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

checks:
	$(call run_each,$(FINAL_CHECKS),$(CHECKS_DIR)/logs,checks)

checks-rtl:
	$(call run_each,$(RTL_CHECKS),$(CHECKS_DIR)/logs,checks-rtl)

checks-cases:
	$(call run_each,$(CHECK_CASES),$(CHECKS_DIR)/logs/cases,checks-cases)

# the whole sign-off: both levels built to GDS, then each level's run of the sign-off command in the
# background, the partition first because the top's level check reads its verdict, while the RTL checks
# run; then every own check on the netlists, parasitics and reports that the runs left in build/signoff
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS = mce_channel mce_top
SIGNOFF_BUILD ?= gds-channel routed-views-channel gds-top
SIGNOFF_LOGS = $(CHECKS_DIR)/logs/signoff

signoff:
	$(CHECK_MAKE) $(SIGNOFF_BUILD)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(CHECK_MAKE) signoff-runs > $(SIGNOFF_LOGS)/runs.log 2>&1 & runs=$$!; \
	$(CHECK_MAKE) checks-rtl; rtl=$$?; \
	wait $$runs; levels=$$?; \
	cat $(SIGNOFF_LOGS)/runs.log; \
	$(CHECK_MAKE) checks; final=$$?; \
	for level in $(SIGNOFF_LEVELS); do echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log 2>/dev/null)"; done; \
	test $$rtl -eq 0 && test $$levels -eq 0 && test $$final -eq 0

signoff-runs:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  echo "signoff run signoff/$$level.toml in $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log)"; \
	done; \
	exit $$status

# cell models for every threshold, made from the kit's into the build folder
$(CHECK_CELLS)/four_state.f: scripts/cell_models.py
	@$(CHECK_PYTHON) scripts/cell_models.py --out $(CHECK_CELLS)

# a stage's netlist, written from its DEF
$(CHECKS_DIR)/netlists/mce_channel/%.v: $(BUILD)/mce_channel/%.def scripts/def_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS='$(MACRO_LEFS)' openroad -exit -no_init scripts/def_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
$(CHECKS_DIR)/netlists/mce_top/%.v: $(BUILD)/mce_top/%.def scripts/def_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS='$(MACRO_LEFS) $(BUILD)/mce_channel/routed_views/mce_channel.lef' \
	  openroad -exit -no_init scripts/def_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# four-state reset
RESET_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_reset.py --timeout $(CHECK_TIMEOUT)

check-reset-rtl:
	@$(RESET_CHECK) --level mce_channel --view rtl --design $(CHECK_RTL) --models tb/models/asap7_cells.sv $(MACRO_MODELS) \
	  --testbench tb/mce_channel_reset_tb.sv --out $(CHECKS_DIR)/reset/mce_channel_rtl
	@$(RESET_CHECK) --level mce_top --view rtl --design $(CHECK_RTL) --models tb/models/asap7_cells.sv $(MACRO_MODELS) \
	  --testbench tb/mce_top_reset_tb.sv --out $(CHECKS_DIR)/reset/mce_top_rtl

check-reset-netlist: $(CHECK_CELLS)/four_state.f
	@status=0; \
	$(RESET_CHECK) --level mce_channel --view netlist --design $(CHANNEL_NETLIST) --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS) \
	  --testbench tb/mce_channel_reset_tb.sv --out $(CHECKS_DIR)/reset/mce_channel_netlist || status=1; \
	$(RESET_CHECK) --level mce_top --view netlist --design $(TOP_NETLIST) $(CHANNEL_NETLIST) --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS) \
	  --testbench tb/mce_top_reset_tb.sv --out $(CHECKS_DIR)/reset/mce_top_netlist || status=1; \
	exit $$status

case-reset:
	@$(EXPECT_FAIL) 'FAIL reset_x mce_channel case: 1 of 15 control outputs unknown' $(RESET_CHECK) --level mce_channel --view case --design tests/cases/reset/mce_channel.sv \
	  --testbench tb/mce_channel_reset_tb.sv --out $(CHECKS_DIR)/cases/reset

# link slice against a copy of the slice before its bare variants (commit d6c11fc): the plain, bare-input,
# bare-ready and doubly bare slices at two control widths in four-state simulation with random handshakes,
# resets and clock stops, then a proof on a miter at WIDTH 8; each case is a copy of the slice with one
# line of one variant changed
SLICE_REFERENCE = tests/cases/slice/mce_link_slice_reference.sv
SLICE_WRONG = tests/cases/slice/mce_link_slice_wrong.sv
SLICE_WRONG_READY = tests/cases/slice/mce_link_slice_wrong_ready.sv

SLICE_CHECK = $(CHECK_ENV) scripts/check_slice.sh $(CHECK_TIMEOUT) $(SLICE_REFERENCE)

check-slice:
	@$(SLICE_CHECK) rtl/mce_link_slice.sv $(CHECKS_DIR)/slice

case-slice:
	@$(EXPECT_FAIL) 'FAIL slice $(SLICE_WRONG): simulation differs, proof fails' $(SLICE_CHECK) $(SLICE_WRONG) $(CHECKS_DIR)/cases/slice
	@$(EXPECT_FAIL) 'FAIL slice $(SLICE_WRONG_READY): simulation differs, proof fails' $(SLICE_CHECK) $(SLICE_WRONG_READY) \
	  $(CHECKS_DIR)/cases/slice_ready

# scan shift
SCAN_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_scan.py --timeout $(CHECK_TIMEOUT) --libs $(SLOW_LIB_FILES) \
  --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS)
# the chain lists of the hand-off, which give each chain's cells, length and polarity to the simulation
CHANNEL_CHAIN_LIST ?= $(HANDOFF_DIR)/mce_channel/scan_chains.txt
TOP_CHAIN_LIST ?= $(HANDOFF_DIR)/mce_top/scan_chains.txt

check-scan: $(CHECK_CELLS)/four_state.f $(CHANNEL_CHAIN_LIST) $(TOP_CHAIN_LIST)
	@status=0; \
	$(SCAN_CHECK) --level mce_channel --netlist $(CHANNEL_NETLIST) --chain-list $(CHANNEL_CHAIN_LIST) \
	  --testbench tb/mce_channel_scan_tb.sv --out $(CHECKS_DIR)/scan/mce_channel || status=1; \
	$(SCAN_CHECK) --level mce_top --netlist $(TOP_NETLIST) --block $(CHANNEL_NETLIST) --chain-list $(TOP_CHAIN_LIST) \
	  --testbench tb/mce_top_scan_tb.sv --out $(CHECKS_DIR)/scan/mce_top || status=1; \
	exit $$status

case-scan: $(CHECK_CELLS)/four_state.f
	@$(EXPECT_FAIL) 'chain 4: pattern not returned' $(SCAN_CHECK) --level mce_channel --netlist tests/cases/scan/mce_channel_cut.v \
	  --testbench tb/mce_channel_scan_tb.sv --out $(CHECKS_DIR)/cases/scan

# the partition's netlist against its chain list with two cells of chain 5 swapped
case-scan-list: $(CHECK_CELLS)/four_state.f $(CHANNEL_CHAIN_LIST)
	@test -f $(CHANNEL_NETLIST) || { echo "case-scan-list: missing $(CHANNEL_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cases/scan_list
	@awk '/^chain /{chain=$$2} chain==5 && $$1=="1" && $$2=="flop"{first=$$0; next} \
	  chain==5 && $$1=="2" && $$2=="flop"{print; print first; next} {print}' $(CHANNEL_CHAIN_LIST) > $(CHECKS_DIR)/cases/scan_list/swapped.txt
	@$(EXPECT_FAIL) 'chain 5: cell 1 is' $(SCAN_CHECK) --level mce_channel --netlist $(CHANNEL_NETLIST) \
	  --chain-list $(CHECKS_DIR)/cases/scan_list/swapped.txt --testbench tb/mce_channel_scan_tb.sv --out $(CHECKS_DIR)/cases/scan_list

# the same on a copy of the partition's netlist with one scan connection cut
case-scan-netlist: $(CHECK_CELLS)/four_state.f
	@test -f $(CHANNEL_NETLIST) || { echo "case-scan-netlist: missing $(CHANNEL_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cases/scan_netlist
	@$(CHECK_PYTHON) tests/cases/scan/make_cut_chain.py --netlist $(CHANNEL_NETLIST) --out $(CHECKS_DIR)/cases/scan_netlist/cut.v
	@$(EXPECT_FAIL) 'FAIL scan_shift mce_channel: 1 of [0-9]* chains broken' $(SCAN_CHECK) --level mce_channel --netlist $(CHECKS_DIR)/cases/scan_netlist/cut.v \
	  --testbench tb/mce_channel_scan_tb.sv --out $(CHECKS_DIR)/cases/scan_netlist

# memory test through the tap
BIST_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_bist.py --timeout $(CHECK_TIMEOUT) --testbench tb/mce_top_bist_tb.sv

check-bist-rtl:
	@$(BIST_CHECK) --view rtl --design $(CHECK_RTL) --models tb/models/asap7_cells.sv $(MACRO_MODELS) --out $(CHECKS_DIR)/bist/rtl

check-bist-netlist: $(CHECK_CELLS)/four_state.f
	@$(BIST_CHECK) --view netlist --design $(TOP_NETLIST) --block $(CHANNEL_NETLIST) \
	  --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS) --out $(CHECKS_DIR)/bist/netlist

case-bist:
	@$(EXPECT_FAIL) 'clean: fail bits 39ce739ce7' $(BIST_CHECK) --view rtl --design $(CHECK_RTL) \
	  --models tb/models/asap7_cells.sv tests/cases/bist/fakeram_256x64.sv tb/models/fakeram7_64x256.sv --out $(CHECKS_DIR)/cases/bist

# BIST_STATUS around rst_n at each offset from the end of a run, the sweep in parts side by side; the
# case patches copies of the result register, the crossing unit and the top back to before the fail
# bits had synchronizers of their own (e6a85c6)
BIST_RESET_EDGES_PARTS ?= 4
BIST_RESET_EDGES_JOBS ?= 4
BIST_RESET_EDGES_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_bist_reset_edges.py --timeout $(CHECK_TIMEOUT) \
  --testbench tb/mce_top_tb.sv --models tb/models/asap7_cells.sv $(MACRO_MODELS) \
  --parts $(BIST_RESET_EDGES_PARTS) --jobs $(BIST_RESET_EDGES_JOBS)
BIST_RESET_EDGES_OLD = mce_bist_controller.sv mce_clock_reset.sv mce_top.sv
BIST_RESET_EDGES_CASE = $(CHECKS_DIR)/cases/bist_reset_edges

check-bist-reset-edges:
	@$(BIST_RESET_EDGES_CHECK) --design $(CHECK_RTL) --out $(CHECKS_DIR)/bist_reset_edges

case-bist-reset-edges:
	@rm -rf $(BIST_RESET_EDGES_CASE)/rtl && mkdir -p $(BIST_RESET_EDGES_CASE)/rtl
	@cp $(addprefix rtl/,$(BIST_RESET_EDGES_OLD)) $(BIST_RESET_EDGES_CASE)/rtl/
	@patch -s -p1 -d $(BIST_RESET_EDGES_CASE) < tests/cases/bist_reset_edges/before_mend.patch
	@$(EXPECT_FAIL) 'BIST_STATUS at offset -*[0-9]* captured at rising edge' $(BIST_RESET_EDGES_CHECK) \
	  --design $(filter-out $(addprefix rtl/,$(BIST_RESET_EDGES_OLD)),$(CHECK_RTL)) $(addprefix $(BIST_RESET_EDGES_CASE)/rtl/,$(BIST_RESET_EDGES_OLD)) \
	  --out $(BIST_RESET_EDGES_CASE)/run

# register writes cut by hresetn at every clk phase, each bit of the crossing late by its own delay; the
# case patches a copy of the register unit back to clearing the access words with hresetn (f73826d)
CUT_WRITE_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_cut_write.py --timeout $(CHECK_TIMEOUT) \
  --testbench tb/mce_cut_write_tb.sv --models tb/models/asap7_cells.sv $(MACRO_MODELS)
CUT_WRITE_CASE = $(CHECKS_DIR)/cases/cut_write

check-cut-write:
	@$(CUT_WRITE_CHECK) --design $(CHECK_RTL) --out $(CHECKS_DIR)/cut_write

case-cut-write:
	@rm -rf $(CUT_WRITE_CASE)/rtl && mkdir -p $(CUT_WRITE_CASE)/rtl
	@cp rtl/mce_ahb_regs.sv $(CUT_WRITE_CASE)/rtl/
	@patch -s -p1 -d $(CUT_WRITE_CASE) < tests/cases/cut_write/before_mend.patch
	@$(EXPECT_FAIL) 'FAIL cut_write: 10296 trials, [1-9][0-9]* wrong registers' $(CUT_WRITE_CHECK) \
	  --design $(filter-out rtl/mce_ahb_regs.sv,$(CHECK_RTL)) $(CUT_WRITE_CASE)/rtl/mce_ahb_regs.sv --out $(CUT_WRITE_CASE)/run

# threshold mix
check-slvt:
	@status=0; \
	$(CHECK_PYTHON) scripts/check_slvt.py --level mce_channel --netlist $(CHANNEL_NETLIST) || status=1; \
	$(CHECK_PYTHON) scripts/check_slvt.py --level mce_top --netlist $(TOP_NETLIST) || status=1; \
	exit $$status

case-slvt:
	@$(EXPECT_FAIL) 'FAIL slvt_share mce_channel: 40.0% SLVT' $(CHECK_PYTHON) scripts/check_slvt.py --level mce_channel --netlist tests/cases/slvt/mce_channel.v

# flat timing across the hierarchy
FLAT_LIBS_SS = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
FLAT_LIBS_FF = $(FAST_LIB_FILES) $(MACRO_LIB_FILES)
FLAT_CHECK = $(CHECK_PYTHON) scripts/check_flat_timing.py --timer '$(CHECK_TIMER)' --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

check-flat-timing:
	@$(FLAT_CHECK) --instances $(CHANNEL_COPIES) --top-netlist $(TOP_NETLIST) --block-netlist $(CHANNEL_NETLIST) \
	  --top-spef $(foreach corner,$(FLAT_CORNERS),$(corner)=$(TOP_SPEF_$(corner))) \
	  --block-spef $(foreach corner,$(FLAT_CORNERS),$(corner)=$(CHANNEL_SPEF_$(corner))) \
	  --libs $(foreach corner,$(FLAT_CORNERS),'$(corner)=$(strip $(FLAT_LIBS_$(corner)))') \
	  --sdc $(foreach mode,$(FLAT_MODES),$(mode)=sdc/mce_top/$(mode).sdc) --out $(CHECKS_DIR)/flat_timing

FLAT_CASE = tests/cases/flat_timing
FLAT_CASE_LIBS = $(filter %INVBUF_RVT_SS_nldm_220122.lib.gz %SEQ_RVT_SS_nldm_220123.lib,$(SLOW_LIB_FILES))

case-flat-timing:
	@$(EXPECT_FAIL) 'FAIL flat_timing: worst setup -' $(FLAT_CHECK) --instances u_channel0 u_channel1 --top-netlist $(FLAT_CASE)/mce_top.v --block-netlist $(FLAT_CASE)/mce_channel.v \
	  --top-spef SS=$(FLAT_CASE)/mce_top.spef --block-spef SS=$(FLAT_CASE)/mce_channel.spef \
	  --libs 'SS=$(FLAT_CASE_LIBS)' --sdc func=$(FLAT_CASE)/func.sdc --out $(CHECKS_DIR)/cases/flat_timing

case-flat-timing-missing:
	@$(EXPECT_FAIL) 'FAIL flat_timing: missing tests/cases/flat_timing/missing.spef' $(FLAT_CHECK) --instances u_channel0 u_channel1 --top-netlist $(FLAT_CASE)/mce_top.v --block-netlist $(FLAT_CASE)/mce_channel.v \
	  --top-spef SS=$(FLAT_CASE)/mce_top.spef --block-spef SS=$(FLAT_CASE)/missing.spef \
	  --libs 'SS=$(FLAT_CASE_LIBS)' --sdc func=$(FLAT_CASE)/func.sdc --out $(CHECKS_DIR)/cases/flat_timing_missing

# the scan flops ignore D while SE is 1, the proof behind the false paths to their D pins in shift
SCAN_FLOP_LIBS = $(sort $(foreach lib,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib))))
check-scan-flops:
	@$(CHECK_PYTHON) scripts/check_scan_flops.py $(SCAN_FLOP_LIBS)

case-scan-flops:
	@$(EXPECT_FAIL) 'FAIL SDFHx1_BAD .*with SE 1 the next state follows D' $(CHECK_PYTHON) scripts/check_scan_flops.py tests/cases/scan_flops/bad_scan_flop.lib

# the pending check on a slack report with an unlisted item, one below its row's bound and one whose row
# gives no bound
case-pending:
	@$(EXPECT_FAIL) 'shift_slow_hold fails at -151.2 ps, below its row' env PENDING_FILE=tests/cases/pending/pending \
	  scripts/check_pending.sh slack/mce_top tests/cases/pending/slack_check.txt

# static drop of both levels
check-ir-drop:
	@$(CHECK_PYTHON) scripts/check_ir_drop.py $(CHANNEL_REPORT) $(TOP_REPORT)

case-ir-drop:
	@$(EXPECT_FAIL) 'FAIL ir_drop_sum: VDD .* = 2.450%; VSS .* = 2.300%' $(CHECK_PYTHON) scripts/check_ir_drop.py tests/cases/ir_drop/mce_channel/report.json tests/cases/ir_drop/mce_top/report.json

# floorplan, scan and layer rules on the final layouts
CHANNEL_DEF ?= $(BUILD)/signoff/mce_channel/layout/final.def
TOP_DEF ?= $(BUILD)/signoff/mce_top/layout/final.def
FLOORPLAN_CHECK = env LIB_FILES='$(SLOW_LIB_FILES)' $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl
CHANNEL_FLOORPLAN_SETTINGS = DESIGN=mce_channel MACRO_HALO_X=2.16 MACRO_HALO_Y=2.16 MAX_ROUTING_LAYER=M6 \
  SCAN_ENABLE_PORT=scan_en SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out ADDITIONAL_LEFS='$(MACRO_LEFS)'
TOP_FLOORPLAN_SETTINGS = DESIGN=mce_top MACRO_HALO_X=6.0 MACRO_HALO_Y=0.54 MAX_ROUTING_LAYER=M7 \
  SCAN_ENABLE_PORT=scan_en SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(CHANNEL_DIR)/routed_views/mce_channel.lef'

check-floorplan-final:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@status=0; \
	for def in $(CHANNEL_PLACED_DEF) $(CHANNEL_DEF) $(TOP_DEF); do test -f $$def || { echo "FAIL floorplan: missing $$def"; status=1; }; done; \
	test $$status -eq 0 || exit 1; \
	env $(CHANNEL_FLOORPLAN_SETTINGS) CHECK_DEF=$(CHANNEL_PLACED_DEF) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan/mce_channel_placed.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|floorplan check)' $(CHECKS_DIR)/floorplan/mce_channel_placed.txt; \
	env $(CHANNEL_FLOORPLAN_SETTINGS) UTILIZATION_JUDGED=0 CHECK_DEF=$(CHANNEL_DEF) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan/mce_channel.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|note utilization|floorplan check)' $(CHECKS_DIR)/floorplan/mce_channel.txt; \
	env $(TOP_FLOORPLAN_SETTINGS) CHECK_DEF=$(TOP_DEF) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan/mce_top.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|floorplan check)' $(CHECKS_DIR)/floorplan/mce_top.txt; \
	exit $$status

# clock-tree slew at every pin, each level in every mode at both corners, where the SDC limits it
SLEW_CHECK = $(CHECK_PYTHON) scripts/check_clock_slew.py --timer '$(CHECK_TIMER)' --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)
CHANNEL_VIEW_LIB_SS ?= $(CHANNEL_DIR)/routed_views/mce_channel_slow.lib
CHANNEL_VIEW_LIB_FF ?= $(CHANNEL_DIR)/routed_views/mce_channel_fast.lib

check-clock-slew:
	@status=0; \
	$(SLEW_CHECK) --level mce_channel --netlist $(CHANNEL_NETLIST) \
	  --spef $(foreach corner,$(FLAT_CORNERS),$(corner)=$(CHANNEL_SPEF_$(corner))) \
	  --libs $(foreach corner,$(FLAT_CORNERS),'$(corner)=$(strip $(FLAT_LIBS_$(corner)))') \
	  --sdc $(foreach mode,$(FLAT_MODES),$(mode)=sdc/mce_channel/$(mode).sdc) --out $(CHECKS_DIR)/clock_slew/mce_channel || status=1; \
	$(SLEW_CHECK) --level mce_top --netlist $(TOP_NETLIST) \
	  --spef $(foreach corner,$(FLAT_CORNERS),$(corner)=$(TOP_SPEF_$(corner))) \
	  --libs $(foreach corner,$(FLAT_CORNERS),'$(corner)=$(strip $(FLAT_LIBS_$(corner)) $(CHANNEL_VIEW_LIB_$(corner)))') \
	  --sdc $(foreach mode,$(FLAT_MODES),$(mode)=sdc/mce_top/$(mode).sdc) --out $(CHECKS_DIR)/clock_slew/mce_top || status=1; \
	exit $$status

case-clock-slew:
	@$(EXPECT_FAIL) 'over clock_buffer/Y' $(SLEW_CHECK) --level mce_channel --netlist tests/cases/clock_slew/mce_channel.v \
	  --spef SS=tests/cases/clock_slew/mce_channel.spef --libs 'SS=$(FLAT_CASE_LIBS)' \
	  --sdc func=tests/cases/clock_slew/func.sdc --out $(CHECKS_DIR)/cases/clock_slew

# a small partition whose chains cross clocks with no lockup latch and end on a synchronizer, with a
# wire above its top layer; its second chain runs through an asynchronous flop's mux and must trace
FLOORPLAN_SCAN_CASE = tests/cases/floorplan/bad_scan.def
FLOORPLAN_SCAN_CASE_FINDS = 'crosses from port clk to port test_clk at second with no lockup latch' \
  'the first stage of a synchronizer' 'signal wire points on M7, such as net q3' '1 muxed flops traced'

case-floorplan-scan:
	@mkdir -p $(CHECKS_DIR)/cases/floorplan
	@if env $(CHANNEL_FLOORPLAN_SETTINGS) CHECK_DEF=$(FLOORPLAN_SCAN_CASE) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/cases/floorplan/bad_scan.txt 2>&1; then \
	  echo "FAIL bad case: the floorplan check passed $(FLOORPLAN_SCAN_CASE)"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/cases/floorplan/bad_scan.txt
	@for text in $(FLOORPLAN_SCAN_CASE_FINDS); do \
	  grep -q -F -- "$$text" $(CHECKS_DIR)/cases/floorplan/bad_scan.txt || { echo "FAIL bad case: the floorplan check did not find '$$text'"; exit 1; }; \
	done
	@echo "PASS bad case: the floorplan check failed $(FLOORPLAN_SCAN_CASE) on its chains and layers"

# hold delay of delay cells, buffers and wires at the slow and fast corners
HOLD_DELAY_CELLS = $(foreach name,HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3,$(foreach vt,$(VT_TAGS),$(name)_ASAP7_75t_$(vt)))
HOLD_DELAY_CHECK = $(LAYOUT_TOOL) -exit -no_init -threads 1 scripts/hold_delay_ratio.tcl

hold-delay:
	@env HOLD_DELAY_OUT=$(CHECKS_DIR)/hold_delay HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' HOLD_DELAY_LAYERS='M2 M3 M4 M5' \
	  HOLD_DELAY_LENGTHS='20 50 100' HOLD_DELAY_DRIVERS='BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL' $(HOLD_DELAY_CHECK)

# the kit has no HB4xp75
case-hold-delay:
	@$(EXPECT_FAIL) 'FAIL hold_delay: HB4xp75_ASAP7_75t_R has 0 views' env HOLD_DELAY_OUT=$(CHECKS_DIR)/cases/hold_delay \
	  HOLD_DELAY_CELLS='HB1xp67_ASAP7_75t_R HB4xp75_ASAP7_75t_R' HOLD_DELAY_LAYERS=M2 HOLD_DELAY_LENGTHS=20 HOLD_DELAY_DRIVERS=BUFx2_ASAP7_75t_R $(HOLD_DELAY_CHECK)

include power.mk
include coverage.mk

# worst path of each known risk on the routed layouts, one level, mode and corner a session
RISK_RUNS = mce_channel_func_slow mce_channel_func_fast mce_channel_bist_slow mce_channel_shift_fast \
  mce_top_func_slow mce_top_func_fast mce_top_shift_fast

risk-paths: $(foreach run,$(RISK_RUNS),$(CHECKS_DIR)/risk_paths/$(run).txt)
	@cat $^

$(CHECKS_DIR)/risk_paths/mce_channel_%.txt: $(CHANNEL_DIR)/6_final.odb scripts/risk_paths.tcl $(wildcard sdc/mce_channel/*.sdc)
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  env DESIGN=mce_channel RESULTS_DIR=$(CHANNEL_DIR) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' \
	  ADDITIONAL_LEFS='$(MACRO_LEFS)' ADDITIONAL_LIBS='$(MACRO_LIB_FILES)' LIB_FILES="$$(if [ $$corner = slow ]; then echo '$(call corner_libs,SS)'; else echo '$(call corner_libs,FF)'; fi)" \
	  RISK_SPEF=$(CHANNEL_DIR)/routed_views/mce_channel_$$corner.spef RISK_SDC=sdc/mce_channel/$$mode.sdc RISK_MODE=$$mode \
	  $(LAYOUT_TOOL) -exit -no_init -threads 2 scripts/risk_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@{ echo "# mce_channel $*"; grep '^risk:' $@.log; } > $@

$(CHECKS_DIR)/risk_paths/mce_top_%.txt: $(TOP_DIR)/6_final.odb scripts/risk_paths.tcl $(wildcard sdc/mce_top/*.sdc)
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  env DESIGN=mce_top RESULTS_DIR=$(TOP_DIR) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' \
	  ADDITIONAL_LEFS='$(MACRO_LEFS) $(CHANNEL_DIR)/routed_views/mce_channel.lef' \
	  ADDITIONAL_LIBS="$(MACRO_LIB_FILES) $(CHANNEL_DIR)/routed_views/mce_channel_$$corner.lib" \
	  LIB_FILES="$$(if [ $$corner = slow ]; then echo '$(call corner_libs,SS)'; else echo '$(call corner_libs,FF)'; fi)" \
	  RISK_SPEF=$(TOP_DIR)/routed_views/mce_top_$$corner.spef RISK_SDC=sdc/mce_top/$$mode.sdc RISK_MODE=$$mode \
	  $(LAYOUT_TOOL) -exit -no_init -threads 2 scripts/risk_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@{ echo "# mce_top $*"; grep '^risk:' $@.log; } > $@

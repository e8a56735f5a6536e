BUILD ?= build
include tools/checks_tools.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_CELLS = $(CHECKS_DIR)/cells
CHECK_PYTHON ?= python3
CHECK_TIMER ?= sta -no_init -no_splash -exit
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 4
CHECK_RTL = $(sort $(wildcard rtl/*.sv))
CHECK_ENV = env FOUR_STATE_SIM='$(FOUR_STATE_SIM)'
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

.PHONY: checks checks-rtl checks-cases check-reset-rtl check-reset-netlist check-scan check-bist-rtl check-bist-netlist \
  check-slvt check-flat-timing check-ir-drop case-reset case-scan case-scan-netlist case-bist case-slvt \
  case-flat-timing case-flat-timing-missing case-ir-drop

# what sign-off runs, on the final netlists and sign-off's reports
checks: check-reset-rtl check-reset-netlist check-scan check-bist-netlist check-slvt check-flat-timing check-ir-drop check-idle-power

# what runs before there is a layout
checks-rtl: check-reset-rtl check-bist-rtl

# each check on its bad input; each target passes only when its check fails
checks-cases: case-reset case-scan case-bist case-slvt case-flat-timing case-flat-timing-missing case-ir-drop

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
	@$(RESET_CHECK) --level mce_channel --view netlist --design $(CHANNEL_NETLIST) --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS) \
	  --testbench tb/mce_channel_reset_tb.sv --out $(CHECKS_DIR)/reset/mce_channel_netlist
	@$(RESET_CHECK) --level mce_top --view netlist --design $(TOP_NETLIST) $(CHANNEL_NETLIST) --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS) \
	  --testbench tb/mce_top_reset_tb.sv --out $(CHECKS_DIR)/reset/mce_top_netlist

case-reset:
	@$(EXPECT_FAIL) 'FAIL reset_x mce_channel case: 1 of 15 control outputs unknown' $(RESET_CHECK) --level mce_channel --view case --design tests/cases/reset/mce_channel.sv \
	  --testbench tb/mce_channel_reset_tb.sv --out $(CHECKS_DIR)/cases/reset

# scan shift
SCAN_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_scan.py --timeout $(CHECK_TIMEOUT) \
  --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS)
CHANNEL_CHAIN_LIST ?= $(wildcard $(BUILD)/mce_channel/chains*.txt)
TOP_CHAIN_LIST ?= $(wildcard $(BUILD)/mce_top/chains*.txt)

check-scan: $(CHECK_CELLS)/four_state.f
	@$(SCAN_CHECK) --level mce_channel --netlist $(CHANNEL_NETLIST) $(if $(CHANNEL_CHAIN_LIST),--chain-list $(CHANNEL_CHAIN_LIST)) \
	  --testbench tb/mce_channel_scan_tb.sv --out $(CHECKS_DIR)/scan/mce_channel
	@$(SCAN_CHECK) --level mce_top --netlist $(TOP_NETLIST) --block $(CHANNEL_NETLIST) $(if $(TOP_CHAIN_LIST),--chain-list $(TOP_CHAIN_LIST)) \
	  --testbench tb/mce_top_scan_tb.sv --out $(CHECKS_DIR)/scan/mce_top

case-scan: $(CHECK_CELLS)/four_state.f
	@$(EXPECT_FAIL) 'chain 4: pattern not returned' $(SCAN_CHECK) --level mce_channel --netlist tests/cases/scan/mce_channel_cut.v \
	  --testbench tb/mce_channel_scan_tb.sv --out $(CHECKS_DIR)/cases/scan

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

# threshold mix
check-slvt:
	@$(CHECK_PYTHON) scripts/check_slvt.py --level mce_channel --netlist $(CHANNEL_NETLIST)
	@$(CHECK_PYTHON) scripts/check_slvt.py --level mce_top --netlist $(TOP_NETLIST)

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

# static drop of both levels
check-ir-drop:
	@$(CHECK_PYTHON) scripts/check_ir_drop.py $(CHANNEL_REPORT) $(TOP_REPORT)

case-ir-drop:
	@$(EXPECT_FAIL) 'FAIL ir_drop_sum: .* = 2.450%' $(CHECK_PYTHON) scripts/check_ir_drop.py tests/cases/ir_drop/mce_channel/report.json tests/cases/ir_drop/mce_top/report.json
include power.mk

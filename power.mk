.PHONY: check-idle-power check-idle-power-placed case-idle-power

# idle against workload: standard-cell power of the whole block at the typical corner, from gate-level
# runs of the top bench on the netlists of both levels
POWER_OUT ?= $(CHECKS_DIR)/idle_power
POWER_CHANNEL_NETLIST ?= $(CHANNEL_NETLIST)
POWER_TOP_NETLIST ?= $(TOP_NETLIST)

# the kit has one set of RC rules, so the slow corner's extraction serves the typical corner
POWER_CHANNEL_SPEF ?= $(CHANNEL_SPEF_SS)
POWER_TOP_SPEF ?= $(TOP_SPEF_SS)
POWER_PARASITICS ?= extracted from the routed layout
POWER_CHANNEL_LIB ?= $(CHANNEL_DIR)/routed_views/mce_channel_typical.lib
POWER_LIBS = $(TYPICAL_LIB_FILES) $(MACRO_LIB_FILES)
POWER_CHECK = $(CHECK_ENV) $(CHECK_PYTHON) scripts/check_idle_power.py --timer '$(CHECK_TIMER)' --jobs $(CHECK_THREADS) \
  --timeout $(CHECK_TIMEOUT) --instances $(CHANNEL_COPIES) --libs $(POWER_LIBS) --block-lib $(POWER_CHANNEL_LIB) \
  --top-sdc sdc/mce_top/func.sdc --block-sdc sdc/mce_channel/func.sdc \
  --models $(CHECK_CELLS)/four_state.f $(MACRO_MODELS) --testbench tb/mce_top_tb.sv

POWER_FINAL_CHECK = $(POWER_CHECK) --top-netlist $(POWER_TOP_NETLIST) --block-netlist $(POWER_CHANNEL_NETLIST) \
  --top-spef $(POWER_TOP_SPEF) --block-spef $(POWER_CHANNEL_SPEF) --parasitics '$(POWER_PARASITICS)'

check-idle-power: $(CHECK_CELLS)/four_state.f
	@$(POWER_FINAL_CHECK) --out $(POWER_OUT)/final

# before routing: a placed stage's netlists, with parasitics estimated from placement
POWER_STAGE ?= 3_4_detail_place
POWER_PLACED = $(POWER_OUT)/$(POWER_STAGE)
POWER_ESTIMATE = POWER_STEP=estimate POWER_LIBS='$(POWER_LIBS)' openroad -exit -no_init scripts/idle_power.tcl

$(POWER_PLACED)/mce_channel.v: $(CHANNEL_DIR)/$(POWER_STAGE).def scripts/idle_power.tcl
	@mkdir -p $(@D)
	@POWER_LABEL=mce_channel POWER_DEF=$< POWER_LEFS='$(MACRO_LEFS)' POWER_NETLIST_OUT=$@ POWER_SPEF_OUT=$(@:.v=.spef) \
	  $(POWER_ESTIMATE) > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

$(POWER_PLACED)/mce_top.v: $(TOP_DIR)/$(POWER_STAGE).def scripts/idle_power.tcl
	@mkdir -p $(@D)
	@POWER_LABEL=mce_top POWER_DEF=$< POWER_LEFS='$(MACRO_LEFS) $(CHANNEL_DIR)/routed_views/mce_channel.lef' POWER_NETLIST_OUT=$@ \
	  POWER_SPEF_OUT=$(@:.v=.spef) $(POWER_ESTIMATE) > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

POWER_PLACED_CHECK = $(POWER_CHECK) --top-netlist $(POWER_PLACED)/mce_top.v --block-netlist $(POWER_PLACED)/mce_channel.v \
  --top-spef $(POWER_PLACED)/mce_top.spef --block-spef $(POWER_PLACED)/mce_channel.spef \
  --parasitics 'estimated from placement at $(POWER_STAGE)'

check-idle-power-placed: $(CHECK_CELLS)/four_state.f $(POWER_PLACED)/mce_channel.v $(POWER_PLACED)/mce_top.v
	@$(POWER_PLACED_CHECK) --out $(POWER_PLACED)/check

# every root gate held open over the idle window of the final netlists, against the workload that
# check-idle-power measured on them
POWER_CASE_WORKLOAD = $(POWER_OUT)/final/figures.json

case-idle-power: $(CHECK_CELLS)/four_state.f
	@test -f $(POWER_CASE_WORKLOAD) || { echo "FAIL bad case: missing $(POWER_CASE_WORKLOAD), from make check-idle-power"; exit 1; }
	@$(EXPECT_FAIL) 'FAIL idle_power: idle .* forced by tests/cases/idle_power/gates_open.svh' $(POWER_FINAL_CHECK) \
	  --force tests/cases/idle_power/gates_open.svh --workload-from $(POWER_CASE_WORKLOAD) --out $(POWER_OUT)/case

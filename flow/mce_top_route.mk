.PHONY: cts-top grt-top route-top final-top gds-top routed-timing-top congestion-picture-top

# the stages below read these settings from the environment, like those of mce_top.mk
LEVEL_VARIABLES += $(shell sed -n 's/^.*: private \([A-Z_0-9]*\) =.*/\1/p' flow/mce_top_route.mk | sort -u)

# clock tree
$(TOP_DIR)/%: private CORE_CLOCK_MUX = u_clock_reset.u_core_clock_mux.u_mux
$(TOP_DIR)/%: private CLOCK_WIRE_LAYER = M5
$(TOP_DIR)/%: private CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
$(TOP_DIR)/%: private CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP_DIR)/%: private CTS_CLUSTER_SIZE = 24
$(TOP_DIR)/%: private CTS_CLUSTER_DIAMETER = 20
$(TOP_DIR)/%: private CTS_MAX_SKEW = 25
$(TOP_DIR)/%: private CLOCK_TRUNK_Y = 9.0
$(TOP_DIR)/%: private CLOCK_TRUNK_STEP = 100
$(TOP_DIR)/%: private CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP_DIR)/%: private CLOCK_TRUNK_NDR = 1
$(TOP_DIR)/%: private CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
$(TOP_DIR)/%: private CLOCK_DELAY_LIMIT = 40
$(TOP_DIR)/%: private CLOCK_BALANCE_TOLERANCE = 10
$(TOP_DIR)/%: private CLOCK_BALANCE_CORNER = slow
# mean register arrival behind the routed partition's clk pin, by corner
$(TOP_DIR)/%: private PARTITION_CLOCK_LATENCY_SLOW = 236
$(TOP_DIR)/%: private PARTITION_CLOCK_LATENCY_FAST = 160
$(TOP_DIR)/%: private HOLD_SLACK_MARGIN = 10
$(TOP_DIR)/%: private SHIFT_SDC_FILE = sdc/mce_top/shift.sdc

# routing
$(TOP_DIR)/%: private GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0.05 M3 0.05 M4 0 M6 0
$(TOP_DIR)/%: private GLOBAL_ROUTE_ITERATIONS = 100
# congested gcell edges that the detailed router is left to resolve; none in a finished run. The
# top leaves up to 200, since the hold buffers of its long register tree crowd the south strip
# (66 edges on M2 and M3 in the first routed run, which detailed routing cleared there, but not in a
# clean rebuild)
$(TOP_DIR)/%: private GLOBAL_ROUTE_OVERFLOW_LIMIT = 200
$(TOP_DIR)/%: private CONGESTION_INSTANCES = *u_pc_r*_slice*
$(TOP_DIR)/%: private CONGESTION_MARGIN = 5
$(TOP_DIR)/%: private FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach size,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(size)_ASAP7_75t_$(vt)))

$(eval $(call layout_stage,$(TOP_DIR),4_cts,flow/mce_top_cts.tcl,$(TOP_DIR)/3_place.odb $(wildcard sdc/mce_top/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/4_cts.tcl),CORE_CLOCK_MUX CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_TRUNK_Y CLOCK_TRUNK_STEP CLOCK_TRUNK_BUFFER CLOCK_TRUNK_NDR CLOCK_DELAY_BUFFER CLOCK_DELAY_LIMIT CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_CORNER PARTITION_CLOCK_LATENCY_SLOW PARTITION_CLOCK_LATENCY_FAST HOLD_SLACK_MARGIN SHIFT_SDC_FILE SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT))
cts-top: $(TOP_DIR)/4_cts.odb

# global route, detailed route and fill
$(eval $(call layout_stage,$(TOP_DIR),5_1_grt,flow/mce_top_global_route.tcl,$(TOP_DIR)/4_cts.odb $(wildcard sdc/mce_top/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/5_1_grt.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT GLOBAL_ROUTE_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ITERATIONS GLOBAL_ROUTE_OVERFLOW_LIMIT SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT))
$(eval $(call layout_stage,$(TOP_DIR),5_2_route,flow/detail_route.tcl,$(TOP_DIR)/5_1_grt.odb $(wildcard $(LAYOUT_HOOKS_DIR)/5_2_route.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS))
$(eval $(call layout_stage,$(TOP_DIR),6_final,flow/final.tcl,$(TOP_DIR)/5_2_route.odb $(wildcard sdc/mce_top/*.sdc),FILL_CELLS TAP_CELL_NAME))
grt-top: $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/5_2_route.odb
final-top: $(TOP_DIR)/6_final.odb

# the partitions' own layout goes in as the macro's cell; the reader finds a relative LEF path from the DEF's folder
TOP_PARTITION_GDS ?= $(CHANNEL_DIR)/6_final.gds
gds-top: $(TOP_DIR)/6_final.gds
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_PARTITION_GDS) flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(TOP_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(abspath $(filter %.lef,$(mce_top_VIEWS))) --gds $(abspath $(TOP_PARTITION_GDS)) $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --output $@ > $(TOP_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/6_final_gds.log

# congestion map of the global route
congestion-picture-top: $(TOP_DIR)/pictures/5_1_grt_congestion.png
$(TOP_DIR)/pictures/5_1_grt_congestion.png: $(TOP_DIR)/5_1_grt.odb flow/congestion_map.tcl flow/congestion_picture.py
	@mkdir -p $(@D)
	@$(level_environment) CONGESTION_MAP=$(TOP_DIR)/reports/5_1_grt_congestion_map.csv $(LAYOUT_RUN) flow/congestion_map.tcl \
	  > $(TOP_DIR)/logs/5_1_grt_congestion_map.log 2>&1 || { tail -20 $(TOP_DIR)/logs/5_1_grt_congestion_map.log; exit 1; }
	@grep '^congestion:' $(TOP_DIR)/logs/5_1_grt_congestion_map.log
	@$(PYTHON_EXE) flow/congestion_picture.py $(TOP_DIR)/reports/5_1_grt_congestion_map.csv $@

# routed timing with extracted parasitics: functional setup at the slow corner and hold at the fast one
TOP_ROUTED_TIMING = func_slow func_fast
routed-timing-top: $(foreach run,$(TOP_ROUTED_TIMING),$(TOP_DIR)/reports/6_final_timing_$(run).txt)

$(TOP_DIR)/reports/6_final_timing_%.txt: $(TOP_DIR)/6_final.odb flow/routed_timing.tcl $(wildcard sdc/mce_top/*.sdc)
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  case $$corner in slow) libs='$(call corner_libs,SS)'; views='$(filter %.lib,$(mce_top_VIEWS))';; \
	    fast) libs='$(call corner_libs,FF)'; views='$(subst _slow.lib,_fast.lib,$(filter %.lib,$(mce_top_VIEWS)))';; esac; \
	  $(level_environment) STAGE=6_final TIMING_REPORT=$@ LIB_FILES="$$libs" ADDITIONAL_LIBS="$(MACRO_LIB_FILES) $$views" \
	  TIMING_SDC=$(dir $(TOP_SDC))$$mode.sdc $(LAYOUT_RUN) flow/routed_timing.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@mv $@.log $@
	@echo "$*: $$(grep -E '^routed:' $@ | tr '\n' ' ')"

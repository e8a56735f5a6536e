.PHONY: cts-top grt-top route-top eco-top final-top gds-top routed-timing-top routed-views-top congestion-picture-top

# the stages below read these settings from the environment, like those of mce_top.mk
LEVEL_VARIABLES += $(shell sed -n 's/^.*: private \([A-Z_0-9]*\) =.*/\1/p' flow/mce_top_route.mk | sort -u)

# clock tree: trunks and H-trees of inverters from the root beside the clk pin, register trees under
# their taps, delay cells that balance each group against the partitions' own insertion delay
$(TOP_DIR)/%: private CORE_CLOCK_MUX = u_core_clock_mux.u_mux
$(TOP_DIR)/%: private CORE_CLOCK_MUX_FUNCTION_PIN = A1
$(TOP_DIR)/%: private CORE_CLOCK_MUX_TEST_PIN = B1
$(TOP_DIR)/%: private TEST_CLOCK_PORT = test_clk
# drives the unbuffered leg up the channel to the north strip's tree
$(TOP_DIR)/%: private CLOCK_LEG_BUFFER = BUFx24_ASAP7_75t_SL
$(TOP_DIR)/%: private CORE_CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP_DIR)/%: private CORE_CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
$(TOP_DIR)/%: private TOP_CLOCK_GATES = *u_idle_controller.channel*u_icg
$(TOP_DIR)/%: private TOP_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
$(TOP_DIR)/%: private CLOCK_GATE_TAP_LOADS = 4
$(TOP_DIR)/%: private CLOCK_WIRE_LAYER = M6
$(TOP_DIR)/%: private CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
$(TOP_DIR)/%: private CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP_DIR)/%: private CTS_CLUSTER_SIZE = 40
$(TOP_DIR)/%: private CTS_CLUSTER_DIAMETER = 30
$(TOP_DIR)/%: private CTS_MAX_SKEW = 25
$(TOP_DIR)/%: private CLOCK_TRUNK_Y = 9.0
$(TOP_DIR)/%: private CLOCK_TRUNK_STEP = 150
$(TOP_DIR)/%: private CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP_DIR)/%: private CLOCK_TRUNK_REPEATER = INVx11_ASAP7_75t_SL
# The router writes rule wires tapered, at default width and spacing (runs 013 and 026), so the trunks
# keep the default rule and the estimates see the wires as they will be routed.
$(TOP_DIR)/%: private CLOCK_TRUNK_NDR = 0
$(TOP_DIR)/%: private FUNCTION_CLOCK_MUXES = u_clock_reset.u_ahb_clock_mux.u_mux u_clock_reset.u_tap_clock_mux.u_mux
# the enable register of each partition's root gate takes the partition pin's early clock
$(TOP_DIR)/%: private PARTITION_ENABLE_CELLS = *u_idle_controller.channel*root_enable_q*
$(TOP_DIR)/%: private REGISTER_MASTERS = ^(DFF|SDF|DLL|DHL)
$(TOP_DIR)/%: private CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
$(TOP_DIR)/%: private CLOCK_DELAY_UNIT = 20
# Leaf nets behind gates are evened out only on request: it took the spread under a tap from 90 to
# 25 ps for 4,638 delay cells, but the global route then missed setup by 60 ps (TNS -276 ns) and
# left one congested edge
$(TOP_DIR)/%: private CLOCK_LEAF_BALANCE = 0
$(TOP_DIR)/%: private CLOCK_LEAF_UNIT = 13
$(TOP_DIR)/%: private CLOCK_DELAY_LIMIT = 16
$(TOP_DIR)/%: private CLOCK_BALANCE_TOLERANCE = 8
$(TOP_DIR)/%: private CLOCK_BALANCE_CORNERS = slow fast
$(TOP_DIR)/%: private HOLD_DELAY_CELLS = */HB1xp67_ASAP7_75t_SL */HB2xp67_ASAP7_75t_SL */HB3xp67_ASAP7_75t_SL */HB4xp67_ASAP7_75t_SL
$(TOP_DIR)/%: private HOLD_BARRED_CELLS = */BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_L
$(TOP_DIR)/%: private CLOCK_BALANCE_SAMPLE = 40
# the partition's insertion delay behind its clk pin, read from its routed views at each corner
$(TOP_DIR)/%: private PARTITION_CLOCK_REPORTS = $(TOP_DIR)/reports/partition_clock_slow.txt $(TOP_DIR)/reports/partition_clock_fast.txt
$(TOP_DIR)/%: private HOLD_SLACK_MARGIN = 10
$(TOP_DIR)/%: private HOLD_BUFFER_PERCENT = 40
$(TOP_DIR)/%: private SHIFT_SDC_FILE = sdc/mce_top/shift.sdc

# routing
# M2 and M3 keep no reserve: in the strips the via stacks under each M7 strap leave one to three M3
# tracks a gcell, and a reserve of 5% there left 42 edges over
$(TOP_DIR)/%: private GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0 M3 0 M4 0 M6 0
$(TOP_DIR)/%: private GLOBAL_ROUTE_ITERATIONS = 100
# Congested gcell edges that the detailed router would be left to resolve. With a buffer beside every
# port, one vertical edge in the south strip (x 742 um) carries six nets on five tracks after 100 and
# after 250 rounds alike; the detailed router is left that one track, and its own check fails the
# stage if anything stays.
$(TOP_DIR)/%: private GLOBAL_ROUTE_OVERFLOW_LIMIT = 1
$(TOP_DIR)/%: private CONGESTION_INSTANCES = *u_pc_r*_slice*
$(TOP_DIR)/%: private CONGESTION_MARGIN = 5
# the first call of the router on the top stopped at 1,137 violations in the west half of the south strip,
# where the count fell too slowly; a second call gets this budget for further starts
$(TOP_DIR)/%: private DETAIL_ROUTE_TIME_LIMIT = 1500
$(TOP_DIR)/%: private FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach size,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(size)_ASAP7_75t_$(vt)))

# repair of the extracted routed layout in two rounds; the final stage reads the second's database, or with
# TOP_ROUTED_STAGE=5_2_route that of detailed routing
TOP_ROUTED_STAGE ?= 5_4_eco
$(TOP_DIR)/%: private ROUTED_STAGE = $(TOP_ROUTED_STAGE)
# a thread count of its own, so that a rerun on the same database gives the same layout
$(TOP_DIR)/%: private ECO_THREADS = 4
# Sign-off read the link inputs' hold at the fast corner up to 25 ps worse than the flow's last
# repair had left it (run 026), and those ends had 80 ps of setup slack or more at the slow corner.
$(TOP_DIR)/%: private ECO_HOLD_MARGIN = 25
# Sign-off picks the register nearest the mean arrival one corner at a time, and it read the link
# inputs' setup 19 ps worse than the flow's repair had left it (run 026).
$(TOP_DIR)/%: private ECO_SETUP_MARGIN = 25
# an SLVT delay cell takes 2.4 times as long at the slow corner with the late derate as at the fast
# one with the early derate (make hold-delay); an end whose hold at the fast corner needs more than
# its slow setup slack over this ratio is left to the clock tree
$(TOP_DIR)/%: private ECO_HOLD_DELAY_RATIO = 2.4
# reach in um from an input port to its farthest load, above which its net gets a buffer halfway
$(TOP_DIR)/%: private ECO_PORT_REACH = 150
$(TOP_DIR)/%: private ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
# scan-enable pins that one buffer may drive where the repair splits a net
$(TOP_DIR)/%: private ECO_SCAN_ENABLE_LOADS = 24
# Port registers' window after and before the clock's mean in the repair, inside sign-off's 35.7 ps,
# since the rerouted clock nets move them again. Moving a group earlier costs setup on its inputs, which
# had 43 ps or more on the late slices (run 028), and moving it later costs setup on its outputs, which
# had 21 ps on the earliest, so the window reaches further before the mean. Clocks, test controls and
# scan inputs, constant or free in the functional mode, have no registers of their own.
$(TOP_DIR)/%: private ECO_CLOCK_WINDOW = 20 30
$(TOP_DIR)/%: private ECO_CLOCK_PASSES = 3
$(TOP_DIR)/%: private ECO_CLOCK_FREE_PORTS = clk hclk tck test_clk test_mode scan_en scan_in*
$(TOP_DIR)/%: private ECO_CLOCK_GROUP_DRIVERS = ^clock_(pin|south|north|west)(_gates)?(_[0-9]+)?$$
# outputs on test_clk in capture, at most this many delay cells each for their hold, and the hold
# slack in ps that they keep at the fast corner
$(TOP_DIR)/%: private CAPTURE_SDC_FILE = sdc/mce_top/capture.sdc
$(TOP_DIR)/%: private ECO_TEST_CLOCK_OUTPUTS = hreadyout hrdata[*] hresp tdo
$(TOP_DIR)/%: private ECO_OUTPUT_HOLD_CELLS = 5
$(TOP_DIR)/%: private ECO_OUTPUT_HOLD_MARGIN = 25
$(TOP_DIR)/%: private ECO_OUTPUT_HOLD_CELL = HB2xp67_ASAP7_75t_R
# setup slack at the slow corner that an SLVT cell needs to take the LVT master
$(TOP_DIR)/%: private ECO_VT_SWAP_SLACK = 300
# port buffers of these sizes whose net spans more than the reach in um take ECO_PORT_BUFFER
$(TOP_DIR)/%: private ECO_WEAK_PORT_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
$(TOP_DIR)/%: private ECO_PORT_BUFFER_REACH = 75
# span in um from which a signal net takes double width and spacing; nets between the strips span 295
$(TOP_DIR)/%: private ECO_WIDE_NET_SPAN = 200
# slew in ps at a driver's loads, on this flow's extraction, above which the routed driver takes SLVT
$(TOP_DIR)/%: private ECO_FAST_DRIVER_SLEW = 200
# the clock tree stage's buffer ahead of the leg up the channel to the north strip
$(TOP_DIR)/%: private ECO_CLOCK_LEG = clock_trunk_leg

$(eval $(call layout_stage,$(TOP_DIR),4_cts,flow/mce_top_cts.tcl,$(TOP_DIR)/3_place.odb flow/mce_top_clock_spread.tcl flow/port_buffers.tcl $(TOP_DIR)/reports/partition_clock_slow.txt $(TOP_DIR)/reports/partition_clock_fast.txt $(wildcard sdc/mce_top/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/4_cts.tcl),CORE_CLOCK_MUX CORE_CLOCK_MUX_FUNCTION_PIN CORE_CLOCK_MUX_TEST_PIN TEST_CLOCK_PORT CORE_CLOCK_PORT CLOCK_LEG_BUFFER CORE_CLOCK_PORT_BUFFER CORE_CLOCK_MUX_CELL TOP_CLOCK_GATES TOP_CLOCK_GATE_CELL CLOCK_GATE_TAP_LOADS CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_TRUNK_Y CLOCK_TRUNK_STEP CLOCK_TRUNK_BUFFER CLOCK_TRUNK_REPEATER CLOCK_TRUNK_NDR FUNCTION_CLOCK_MUXES PARTITION_ENABLE_CELLS REGISTER_MASTERS CLOCK_DELAY_BUFFER CLOCK_DELAY_UNIT CLOCK_LEAF_BALANCE CLOCK_LEAF_UNIT CLOCK_DELAY_LIMIT CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_CORNERS CLOCK_BALANCE_SAMPLE HOLD_DELAY_CELLS HOLD_BARRED_CELLS PARTITION_CLOCK_REPORTS HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT SHIFT_SDC_FILE SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT PORT_BUFFER_CELL))
cts-top: $(TOP_DIR)/4_cts.odb

# insertion delay of the routed partition, one corner a session
$(TOP_DIR)/reports/partition_clock_%.txt: $(CHANNEL_DIR)/routed_views/mce_channel_%.spef $(CHANNEL_DIR)/routed_views/mce_channel.v \
  $(CHANNEL_VIEWS)/sdc/$(notdir $(CHANNEL_SDC)) flow/mce_top_partition_clock.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@$(level_environment) LIB_FILES='$(call corner_libs,$(view_corner_$*))' PARTITION_MACRO_LEFS='$(MACRO_LEFS)' \
	  PARTITION_MACRO_LIBS='$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib' PARTITION_NETLIST=$(CHANNEL_DIR)/routed_views/mce_channel.v \
	  PARTITION_SPEF=$(CHANNEL_DIR)/routed_views/mce_channel_$*.spef PARTITION_SDC=$(CHANNEL_VIEWS)/sdc/func.sdc CLOCK_REPORT=$@ \
	  $(LAYOUT_RUN) flow/mce_top_partition_clock.tcl > $(TOP_DIR)/logs/partition_clock_$*.log 2>&1 || { tail -30 $(TOP_DIR)/logs/partition_clock_$*.log; exit 1; }
	@echo "partition clock at the $* corner: $$(cat $@)"

# global route, detailed route and fill
$(eval $(call layout_stage,$(TOP_DIR),5_1_grt,flow/mce_top_global_route.tcl,$(TOP_DIR)/4_cts.odb $(wildcard sdc/mce_top/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/5_1_grt.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT GLOBAL_ROUTE_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ITERATIONS GLOBAL_ROUTE_OVERFLOW_LIMIT SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT))
$(eval $(call layout_stage,$(TOP_DIR),5_2_route,flow/detail_route.tcl,$(TOP_DIR)/5_1_grt.odb $(wildcard $(LAYOUT_HOOKS_DIR)/5_2_route.tcl) $(wildcard $(LAYOUT_HOOKS_DIR)/5_2_route_retry.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS DETAIL_ROUTE_TIME_LIMIT))
$(eval $(call layout_stage,$(TOP_DIR),5_3_eco,flow/mce_top_eco.tcl,$(TOP_DIR)/5_2_route.odb flow/port_buffers.tcl flow/mce_top_clock_rebalance.tcl flow/mce_top_clock_spread.tcl $(wildcard sdc/mce_top/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/5_3_eco.tcl) $(wildcard $(LAYOUT_HOOKS_DIR)/5_3_eco_retry.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS DETAIL_ROUTE_TIME_LIMIT SLEW_MARGIN CAP_MARGIN HOLD_DELAY_CELLS HOLD_BARRED_CELLS HOLD_BUFFER_PERCENT SHIFT_SDC_FILE TNS_END_PERCENT ECO_THREADS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_DELAY_RATIO ECO_PORT_REACH ECO_PORT_BUFFER ECO_SCAN_ENABLE_LOADS REGISTER_MASTERS CLOCK_DELAY_BUFFER ECO_CLOCK_WINDOW ECO_CLOCK_PASSES ECO_CLOCK_FREE_PORTS ECO_CLOCK_GROUP_DRIVERS CAPTURE_SDC_FILE ECO_TEST_CLOCK_OUTPUTS ECO_OUTPUT_HOLD_CELLS ECO_OUTPUT_HOLD_MARGIN ECO_OUTPUT_HOLD_CELL ECO_VT_SWAP_SLACK ECO_WEAK_PORT_BUFFERS ECO_PORT_BUFFER_REACH ECO_WIDE_NET_SPAN ECO_CLOCK_LEG ECO_FAST_DRIVER_SLEW))
$(eval $(call layout_stage,$(TOP_DIR),5_4_eco,flow/mce_top_eco_again.tcl,$(TOP_DIR)/5_3_eco.odb flow/mce_top_eco.tcl flow/port_buffers.tcl flow/mce_top_clock_rebalance.tcl flow/mce_top_clock_spread.tcl $(wildcard sdc/mce_top/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/5_4_eco.tcl) $(wildcard $(LAYOUT_HOOKS_DIR)/5_4_eco_retry.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS DETAIL_ROUTE_TIME_LIMIT SLEW_MARGIN CAP_MARGIN HOLD_DELAY_CELLS HOLD_BARRED_CELLS HOLD_BUFFER_PERCENT SHIFT_SDC_FILE TNS_END_PERCENT ECO_THREADS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_DELAY_RATIO ECO_PORT_REACH ECO_PORT_BUFFER ECO_SCAN_ENABLE_LOADS REGISTER_MASTERS CLOCK_DELAY_BUFFER ECO_CLOCK_WINDOW ECO_CLOCK_PASSES ECO_CLOCK_FREE_PORTS ECO_CLOCK_GROUP_DRIVERS CAPTURE_SDC_FILE ECO_TEST_CLOCK_OUTPUTS ECO_OUTPUT_HOLD_CELLS ECO_OUTPUT_HOLD_MARGIN ECO_OUTPUT_HOLD_CELL ECO_VT_SWAP_SLACK ECO_WEAK_PORT_BUFFERS ECO_PORT_BUFFER_REACH ECO_WIDE_NET_SPAN ECO_CLOCK_LEG ECO_FAST_DRIVER_SLEW))
$(eval $(call layout_stage,$(TOP_DIR),6_final,flow/final.tcl,$(TOP_DIR)/$(TOP_ROUTED_STAGE).odb $(wildcard sdc/mce_top/*.sdc),FILL_CELLS TAP_CELL_NAME ROUTED_STAGE))
grt-top: $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/5_2_route.odb
eco-top: $(TOP_DIR)/5_4_eco.odb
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

# routed timing with extracted parasitics, one session for each mode and corner
TOP_ROUTED_TIMING = $(foreach mode,$(ROUTED_TIMING_MODES),$(foreach corner,$(ROUTED_TIMING_CORNERS),$(mode)_$(corner)))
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

# hand-off views of the routed top: abstract, timing model and parasitics a corner a session, the
# netlist, and the constraints of each mode as read on the routed layout
TOP_ROUTED_VIEWS = $(TOP_DIR)/routed_views
TOP_VIEW_MODES = func shift capture bist
routed-views-top: $(TOP_ROUTED_VIEWS)/mce_top.lef $(TOP_ROUTED_VIEWS)/mce_top.v \
  $(foreach corner,$(ROUTED_VIEW_CORNERS),$(TOP_ROUTED_VIEWS)/mce_top_$(corner).lib $(TOP_ROUTED_VIEWS)/mce_top_$(corner).spef) \
  $(foreach mode,$(TOP_VIEW_MODES),$(TOP_ROUTED_VIEWS)/mce_top_$(mode).sdc)

$(TOP_ROUTED_VIEWS)/mce_top.lef: $(TOP_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@$(level_environment) VIEW=lef VIEW_STAGE=6_final VIEW_DIR=$(@D) $(LAYOUT_RUN) flow/views.tcl > $(TOP_DIR)/logs/routed_views_lef.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/routed_views_lef.log; exit 1; }

$(TOP_ROUTED_VIEWS)/mce_top.v: $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	@cp $(TOP_DIR)/6_final.v $@

# the timing views read constraints without set_driving_cell, which would count the clock port's
# driver into every arc
$(TOP_ROUTED_VIEWS)/sdc/func.sdc: $(wildcard sdc/mce_top/*.sdc)
	@mkdir -p $(@D)
	@for file in $^; do grep -v '^ *set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(TOP_ROUTED_VIEWS)/mce_top_%.spef: $(TOP_ROUTED_VIEWS)/mce_top_%.lib
	@test -s $@

$(TOP_ROUTED_VIEWS)/mce_top_%.lib: $(TOP_DIR)/6_final.odb $(TOP_ROUTED_VIEWS)/sdc/func.sdc flow/views.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@$(level_environment) VIEW=$* VIEW_STAGE=6_final VIEW_DIR=$(@D) VIEW_SDC=$(TOP_ROUTED_VIEWS)/sdc/func.sdc \
	  LIB_FILES='$(call corner_libs,$(view_corner_$*))' ADDITIONAL_LIBS='$(MACRO_LIB_FILES) $(CHANNEL_DIR)/routed_views/mce_channel_$*.lib' \
	  $(LAYOUT_RUN) flow/views.tcl > $(TOP_DIR)/logs/routed_views_$*.log 2>&1 || { tail -30 $(TOP_DIR)/logs/routed_views_$*.log; exit 1; }

$(TOP_ROUTED_VIEWS)/mce_top_%.sdc: $(TOP_DIR)/6_final.odb $(TOP_ROUTED_VIEWS)/mce_top_slow.spef flow/mce_top_mode_sdc.tcl $(wildcard sdc/mce_top/*.sdc)
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@$(level_environment) MODE_SDC=$(dir $(TOP_SDC))$*.sdc MODE_SPEF=$(TOP_ROUTED_VIEWS)/mce_top_slow.spef OUTPUT_SDC=$@ \
	  $(LAYOUT_RUN) flow/mce_top_mode_sdc.tcl > $(TOP_DIR)/logs/routed_views_$*_sdc.log 2>&1 || { tail -30 $(TOP_DIR)/logs/routed_views_$*_sdc.log; exit 1; }

PYTHON_EXE ?= python3

.PHONY: grt-channel route-channel final-channel gds-channel congestion-picture-channel routed-timing-channel routed-views-channel clock-arrivals-channel

# global route, detailed route and fill of the partition
$(eval $(call layout_stage,$(CHANNEL_DIR),5_1_grt,flow/global_route.tcl,$(CHANNEL_DIR)/4_cts.odb $(wildcard sdc/mce_channel/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/5_1_grt.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT GLOBAL_ROUTE_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ITERATIONS SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT ROUTE_HOLD_SLACK_MARGIN SHIFT_SDC_FILE ANTENNA_RATIO_MARGIN))
$(eval $(call layout_stage,$(CHANNEL_DIR),5_2_route,flow/detail_route.tcl,$(CHANNEL_DIR)/5_1_grt.odb $(wildcard $(LAYOUT_HOOKS_DIR)/5_2_route.tcl),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS))
$(eval $(call layout_stage,$(CHANNEL_DIR),6_final,flow/final.tcl,$(CHANNEL_DIR)/5_2_route.odb $(wildcard sdc/mce_channel/*.sdc),FILL_CELLS TAP_CELL_NAME))
grt-channel: $(CHANNEL_DIR)/5_1_grt.odb
route-channel: $(CHANNEL_DIR)/5_2_route.odb
final-channel: $(CHANNEL_DIR)/6_final.odb

# layout of the cells streamed in; the memories have no layout in the kit and stay empty cells
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-channel: $(CHANNEL_DIR)/6_final.gds
$(CHANNEL_DIR)/6_final.gds: $(CHANNEL_DIR)/6_final.odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(CHANNEL_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' --output $@ \
	  > $(CHANNEL_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(CHANNEL_DIR)/logs/6_final_gds.log

# congestion of the global route around the decoder's window, read from the routed database
congestion-picture-channel: $(CHANNEL_DIR)/pictures/5_1_grt_congestion.png
$(CHANNEL_DIR)/pictures/5_1_grt_congestion.png: $(CHANNEL_DIR)/5_1_grt.odb flow/congestion_map.tcl flow/congestion_picture.py
	@mkdir -p $(@D)
	@$(level_environment) CONGESTION_MAP=$(CHANNEL_DIR)/reports/5_1_grt_congestion_map.csv $(LAYOUT_RUN) flow/congestion_map.tcl \
	  > $(CHANNEL_DIR)/logs/5_1_grt_congestion_map.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/5_1_grt_congestion_map.log; exit 1; }
	@grep '^congestion:' $(CHANNEL_DIR)/logs/5_1_grt_congestion_map.log
	@$(PYTHON_EXE) flow/congestion_picture.py $(CHANNEL_DIR)/reports/5_1_grt_congestion_map.csv $@

# routed timing with extracted parasitics, one session for each mode and corner
ROUTED_TIMING_MODES = func shift capture bist
ROUTED_TIMING_CORNERS = slow fast
routed-timing-channel: $(foreach mode,$(ROUTED_TIMING_MODES),$(foreach corner,$(ROUTED_TIMING_CORNERS),$(CHANNEL_DIR)/reports/6_final_timing_$(mode)_$(corner).txt))

$(CHANNEL_DIR)/reports/6_final_timing_%.txt: $(CHANNEL_DIR)/6_final.odb flow/routed_timing.tcl $(wildcard sdc/mce_channel/*.sdc)
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  case $$corner in slow) libs='$(call corner_libs,SS)';; fast) libs='$(call corner_libs,FF)';; *) libs='$(call corner_libs,TT)';; esac; \
	  $(level_environment) STAGE=6_final TIMING_REPORT=$@ LIB_FILES="$$libs" TIMING_SDC=$(dir $(CHANNEL_SDC))$$mode.sdc \
	  $(LAYOUT_RUN) flow/routed_timing.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@mv $@.log $@
	@echo "$*: $$(grep -E '^routed:' $@ | tr '\n' ' ')"

# register clock arrivals of the routed partition at both corners
clock-arrivals-channel: $(CHANNEL_DIR)/reports/6_final_clock_arrivals.txt
$(CHANNEL_DIR)/reports/6_final_clock_arrivals.txt: $(CHANNEL_DIR)/6_final.odb flow/clock_arrivals.tcl flow/load.tcl $(wildcard sdc/mce_channel/*.sdc)
	@mkdir -p $(@D)
	@$(level_environment) STAGE=6_final CLOCK_REPORT=$@ $(LAYOUT_RUN) flow/clock_arrivals.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@grep '^clock arrival' $@.log > $@
	@mv $@.log $(CHANNEL_DIR)/logs/6_final_clock_arrivals.log
	@cat $@

# hand-off views of the routed partition, each corner in a session of its own
ROUTED_VIEWS = $(CHANNEL_DIR)/routed_views
ROUTED_VIEW_CORNERS = slow typical fast
routed-views-channel: $(ROUTED_VIEWS)/mce_channel.lef $(ROUTED_VIEWS)/mce_channel.v \
  $(foreach corner,$(ROUTED_VIEW_CORNERS),$(ROUTED_VIEWS)/mce_channel_$(corner).lib $(ROUTED_VIEWS)/mce_channel_$(corner).spef)

$(ROUTED_VIEWS)/mce_channel.lef: $(CHANNEL_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@$(level_environment) VIEW=lef VIEW_STAGE=6_final VIEW_DIR=$(@D) $(LAYOUT_RUN) flow/views.tcl > $(CHANNEL_DIR)/logs/routed_views_lef.log 2>&1 \
	  || { tail -30 $(CHANNEL_DIR)/logs/routed_views_lef.log; exit 1; }

$(ROUTED_VIEWS)/mce_channel.v: $(CHANNEL_DIR)/6_final.odb
	@mkdir -p $(@D)
	@cp $(CHANNEL_DIR)/6_final.v $@

$(ROUTED_VIEWS)/mce_channel_%.spef: $(ROUTED_VIEWS)/mce_channel_%.lib
	@test -s $@

$(ROUTED_VIEWS)/mce_channel_%.lib: $(CHANNEL_DIR)/6_final.odb $(CHANNEL_VIEWS)/sdc/$(notdir $(CHANNEL_SDC)) flow/views.tcl
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@$(level_environment) VIEW=$* VIEW_STAGE=6_final VIEW_DIR=$(@D) VIEW_SDC=$(CHANNEL_VIEWS)/sdc/$(notdir $(CHANNEL_SDC)) \
	  LIB_FILES='$(call corner_libs,$(view_corner_$*))' \
	  $(LAYOUT_RUN) flow/views.tcl > $(CHANNEL_DIR)/logs/routed_views_$*.log 2>&1 || { tail -30 $(CHANNEL_DIR)/logs/routed_views_$*.log; exit 1; }

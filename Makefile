NUM_THREADS ?= 4
BUILD ?= build
SHELL := /bin/bash

include tools/tools.mk
include tools/equivalence.mk
include flow/platform.mk

CHANNEL_DIR = $(BUILD)/mce_channel
TOP_DIR = $(BUILD)/mce_top
CHANNEL_SDC ?= sdc/mce_channel/flow.sdc
TOP_SDC ?= sdc/mce_top/flow.sdc
RTL_FILES = $(sort $(wildcard rtl/*.sv))

export FLOW_DIR = flow
export NUM_THREADS
export SDC_HELPER_DIR = /opt/signoff

# placed timing: the flow's own constraints, and the functional mode that sign-off times
TIMING_MODES = flow func
PLACE_TIMING_MODE = func

# what every stage of a level reads
# $(1) level folder, $(2) constraints, $(3) block views (LEF and slow Liberty)
define level_settings
$(1)/%: private RESULTS_DIR = $(1)
$(1)/%: private REPORTS_DIR = $(1)/reports
$(1)/%: private NETLIST = $(1)/1_synth.v
$(1)/%: private SDC_FILE = $(2)
$(1)/%: private PLACE_SDC_FILE = $(dir $(2))$(PLACE_TIMING_MODE).sdc
$(1)/%: private LIB_FILES = $(SLOW_LIB_FILES)
$(1)/%: private MACRO_LIB_FILES = $(MACRO_LIB_FILES) $(filter %.lib,$(3))
$(1)/%: private ADDITIONAL_LIBS = $(MACRO_LIB_FILES) $(filter %.lib,$(3))
$(1)/%: private ADDITIONAL_LEFS = $(MACRO_LEFS) $(filter %.lef,$(3))
$(1)/%: private DONT_USE_CELLS = $(LAYOUT_DONT_USE)
endef

# settings are private to their level, so a stage passes them on by name
LEVEL_VARIABLES = RESULTS_DIR REPORTS_DIR NETLIST SDC_FILE PLACE_SDC_FILE LIB_FILES MACRO_LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS DONT_USE_CELLS \
  $(shell sed -n 's/^.*: private \([A-Z_0-9]*\) =.*/\1/p' flow/mce_channel.mk flow/mce_top.mk | sort -u)
level_environment = env RTL_FILES='$(RTL_FILES)' $(foreach name,$(LEVEL_VARIABLES),$(name)='$($(name))')

CHANNEL_VIEWS = $(CHANNEL_DIR)/views
mce_channel_SDC = $(CHANNEL_SDC)
mce_channel_VIEWS =
mce_top_SDC = $(TOP_SDC)
mce_top_VIEWS = $(CHANNEL_DIR)/routed_views/mce_channel.lef $(CHANNEL_DIR)/routed_views/mce_channel_slow.lib
$(eval $(call level_settings,$(CHANNEL_DIR),$(mce_channel_SDC),$(mce_channel_VIEWS)))
$(eval $(call level_settings,$(TOP_DIR),$(mce_top_SDC),$(mce_top_VIEWS)))

include flow/mce_channel.mk
include flow/mce_top.mk

.PHONY: all synth-channel floorplan-channel place-channel timing-channel views-channel \
  synth-top floorplan-top place-top timing-top ir-top pictures readme-picture model clean-channel clean-top FORCE
.DELETE_ON_ERROR:

all: timing-channel views-channel timing-top

# content sums: a stage reruns only when one of its inputs or settings reads differently
# $(1) sum file, $(2) input files, $(3) settings
define content_sum
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $$(foreach name,$(3),'$$(name)=$$($$(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $$(basename $$(@F)) changed"; fi
endef

# a layout stage run in a session of its own, with its log kept
# $(1) level folder, $(2) stage, $(3) script, $(4) inputs, $(5) settings
define layout_stage
$(eval $(call content_sum,$(1)/sums/$(2).sum,$(3) flow/load.tcl $(4),$(5)))
$(1)/$(2).odb: $(1)/sums/$(2).sum
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(2) of $$(notdir $(1))"
	@/usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(1)/logs/$(2).time $$(level_environment) $(LAYOUT_RUN) $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(1)/logs/$(2).log; exit 1; }; \
	cat $(1)/logs/$(2).time
endef

# synthesis
# $(1) level folder, $(2) extra inputs
define synth_stage
$(eval $(call content_sum,$(1)/sums/1_synth.sum,tools/synth.tcl $(RTL_FILES) $(wildcard $(dir $($(notdir $(1))_SDC))*.sdc) $(2),SYNTH_EFFORT CLOCK_GATE_MIN_BITS BLACKBOX_MODULES SYNTH_DONT_USE))
$(1)/1_synth.v: $(1)/sums/1_synth.sum
	@mkdir -p $(1)/logs $(1)/reports
	@echo "synthesis of $$(notdir $(1))"
	@/usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(1)/logs/1_synth.time \
	  $$(level_environment) DONT_USE_CELLS='$$(SYNTH_DONT_USE)' $(SYNTH_RUN) > $(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(1)/logs/1_synth.log; exit 1; }
	@cat $(1)/logs/1_synth.time
	@tclsh flow/netlist_stats.tcl $$@ $$(DESIGN) | tee $(1)/reports/synth_stats.txt
endef

# stages shared by both levels
# $(1) level folder
define placement_flow
$(call synth_stage,$(1),$(MACRO_LIB_FILES) $($(notdir $(1))_VIEWS))
$(call layout_stage,$(1),2_1_floorplan,flow/floorplan.tcl,$(1)/1_synth.v $($(notdir $(1))_SDC) $($(notdir $(1))_FLOORPLAN_SCRIPTS) $($(notdir $(1))_VIEWS),DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACROS_NORTH_WEST MACROS_SOUTH_EAST NORTH_PINS SOUTH_PINS CORE_CLOCK_PORT CORE_CLOCK_CHANNEL CLOCK_PORT ROOT_GATE_ENABLE_PORT SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT IO_PLACER_H IO_PLACER_V PARTITION_MASTER PARTITION_PATTERN PARTITION_COUNT WEST_COLUMN_WIDTH PARTITION_CHANNEL SOUTH_STRIP_HEIGHT NORTH_STRIP_HEIGHT MACRO_STACK_GAP)
$(call layout_stage,$(1),2_2_scan,flow/scan_swap.tcl,$(1)/2_1_floorplan.odb,SCAN_ENABLE_PORT)
$(call layout_stage,$(1),2_3_pdn,flow/pdn.tcl,$(1)/2_2_scan.odb $($(notdir $(1))_PDN_SCRIPTS),MACRO_MASTERS MACRO_HALO_X MACRO_HALO_Y PDN_HALO_Y TAP_DISTANCE M5_STRAP_WIDTH M5_STRAP_PITCH M5_STRAP_OFFSET M6_STRAP_WIDTH M6_STRAP_PITCH M6_STRAP_OFFSET M7_STRAP_WIDTH M7_STRAP_SPACING M7_STRAP_PITCH MESH_STRAP_WIDTH MESH_STRAP_SPACING MESH_STRAP_PITCH)
$(1)/2_floorplan.odb: $(1)/2_3_pdn.odb
	@touch $$@
$(call layout_stage,$(1),3_1_global_place,flow/global_place.tcl,$(1)/2_floorplan.odb $(wildcard $(dir $($(notdir $(1))_SDC))*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/3_1_global_place.tcl) $($(notdir $(1))_PLACE_SCRIPTS),GLOBAL_PLACEMENT_ARGS PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT LAYOUT_DONT_USE PLACE_ANCHORS_TCL NORTH_ANCHOR_CELLS SOUTH_ANCHOR_CELLS WEST_ANCHOR_CELLS CHANNEL_BIT_ANCHOR_CELLS STATION_ANCHOR_CELLS CHANNEL_INDEX_REGEXP PARTITION_CHANNEL MACRO_HALO_Y)
$(call layout_stage,$(1),3_2_scan_stitch,flow/scan_stitch.tcl,$(1)/3_1_global_place.odb,SCAN_CHAINS SCAN_FIRST_CHAIN SCAN_IN_PORT SCAN_OUT_PORT LOCKUP_LATCH_CELL)
$(call layout_stage,$(1),3_3_resize,flow/resize.tcl,$(1)/3_2_scan_stitch.odb $(wildcard $(LAYOUT_HOOKS_DIR)/3_3_resize.tcl),SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH TIE_SEPARATION SETUP_SLACK_MARGIN TNS_END_PERCENT PARTITION_MASTER PARTITION_PATTERN MAX_ROUTING_LAYER BUFFER_PORTS PORT_BUFFER_CELL)
$(call layout_stage,$(1),3_4_detail_place,flow/detail_place.tcl,$(1)/3_3_resize.odb flow/placed_stats.tcl $($(notdir $(1))_REPORT_SCRIPTS),CELL_PAD_IN_SITES_DETAIL_PLACEMENT PLACED_REPORT_TCL NORTH_STRIP_CELLS SOUTH_STRIP_CELLS CHANNEL_INDEX_REGEXP)
$(1)/3_place.odb: $(1)/3_4_detail_place.odb
	@touch $$@

$(1)/reports/3_place_timing.txt: $(foreach mode,$(TIMING_MODES),$(1)/reports/3_place_timing_$(mode).txt)
	@cat $$^ > $$@

$(1)/reports/3_place_timing_%.txt: $(1)/3_place.odb flow/timing.tcl $(wildcard $(dir $($(notdir $(1))_SDC))*.sdc)
	@mkdir -p $$(@D)
	@$$(level_environment) STAGE=3_place TIMING_SDC=$$(dir $$(SDC_FILE))$$*.sdc $(LAYOUT_RUN) flow/timing.tcl > $$@.log 2>&1 || { tail -30 $$@.log; exit 1; }
	@mv $$@.log $$@
	@echo "mode $$*: $$$$(grep -E '^(tns|wns)' $$@ | tr '\n' ' ')"
endef

$(eval $(call placement_flow,$(CHANNEL_DIR)))
$(eval $(call placement_flow,$(TOP_DIR)))

# clock tree of the partition
$(eval $(call layout_stage,$(CHANNEL_DIR),4_cts,flow/cts.tcl,$(CHANNEL_DIR)/3_place.odb $(wildcard sdc/mce_channel/*.sdc) $(wildcard $(LAYOUT_HOOKS_DIR)/4_cts.tcl),CLOCK_PORT ROOT_GATE ROOT_GATE_CELL CLOCK_LEG_REPEATERS CLOCK_LEG_CELL CLOCK_TREE_SPLITS CLOCK_TRUNK_CELLS CLOCK_DRIVER_SPREAD CLOCK_TAP_CELL CLOCK_TAP_FANOUT CLOCK_LEAF_CELL CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_GATE_LEAF_CELL CLOCK_GATE_GROUP_SIZE CLOCK_GATE_GROUP_SPAN CLOCK_GROUP_CELL CLOCK_WIRE_LAYER CTS_BUFFERS HOLD_SLACK_MARGIN SHIFT_SDC_FILE SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT MACRO_CLOCK_REACH))
cts-channel: $(CHANNEL_DIR)/4_cts.odb

# routing, fill and the routed views of each level
-include flow/route.mk flow/mce_top_route.mk

# hand-off views of both levels with their manifest
include handoff.mk

synth-channel: $(CHANNEL_DIR)/1_synth.v
floorplan-channel: $(CHANNEL_DIR)/2_floorplan.odb
place-channel: $(CHANNEL_DIR)/3_place.odb
timing-channel: $(CHANNEL_DIR)/reports/3_place_timing.txt
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
timing-top: $(TOP_DIR)/reports/3_place_timing.txt

# partition views for the top, each corner in a session of its own
CHANNEL_VIEW_CORNERS = slow typical fast
view_corner_slow = SS
view_corner_typical = TT
view_corner_fast = FF
views-channel: $(CHANNEL_VIEWS)/mce_channel.lef $(foreach corner,$(CHANNEL_VIEW_CORNERS),$(CHANNEL_VIEWS)/mce_channel_$(corner).lib)

# a copy of the constraints without drivers, which would count into every arc of the views
CHANNEL_SDC_FILES = $(wildcard $(dir $(CHANNEL_SDC))*.sdc)
$(CHANNEL_VIEWS)/sdc/$(notdir $(CHANNEL_SDC)): $(CHANNEL_SDC_FILES)
	@mkdir -p $(@D)
	@for file in $^; do grep -v '^ *set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(CHANNEL_VIEWS)/mce_channel.lef: $(CHANNEL_DIR)/3_place.odb flow/views.tcl
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@$(level_environment) VIEW=lef $(LAYOUT_RUN) flow/views.tcl > $(CHANNEL_DIR)/logs/views_lef.log 2>&1 || { tail -30 $(CHANNEL_DIR)/logs/views_lef.log; exit 1; }

$(CHANNEL_VIEWS)/mce_channel_%.lib: $(CHANNEL_DIR)/3_place.odb $(CHANNEL_VIEWS)/sdc/$(notdir $(CHANNEL_SDC)) flow/views.tcl
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@$(level_environment) VIEW=$* VIEW_SDC=$(CHANNEL_VIEWS)/sdc/$(notdir $(CHANNEL_SDC)) LIB_FILES='$(call corner_libs,$(view_corner_$*))' \
	  $(LAYOUT_RUN) flow/views.tcl > $(CHANNEL_DIR)/logs/views_$*.log 2>&1 || { tail -30 $(CHANNEL_DIR)/logs/views_$*.log; exit 1; }

# early static drop at the top, on the floorplan
ir-top: $(TOP_DIR)/reports/2_floorplan_ir.txt
$(TOP_DIR)/reports/2_floorplan_ir.txt: $(TOP_DIR)/2_floorplan.odb flow/ir_early.tcl flow/mce_top.mk
	@mkdir -p $(@D)
	@$(level_environment) $(LAYOUT_RUN) flow/ir_early.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E '^ir:|Percentage drop|Worstcase IR drop|^Net ' $@

# pictures from the DEF, drawn by OpenROAD's viewer
PICTURE_STAGES = 2_floorplan 3_place
pictures: $(foreach stage,$(PICTURE_STAGES),$(CHANNEL_DIR)/pictures/$(stage).png $(TOP_DIR)/pictures/$(stage).png)

$(CHANNEL_DIR)/pictures/%.png: $(CHANNEL_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 DEF=$(CHANNEL_DIR)/$*.def PICTURE=$@ $(level_environment) openroad -exit -no_init -threads $(NUM_THREADS) flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_DIR)/pictures/%.png: $(TOP_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 DEF=$(TOP_DIR)/$*.def PICTURE=$@ $(level_environment) openroad -exit -no_init -threads $(NUM_THREADS) flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# the readme's picture: the top's latest layout, drawn small
README_PICTURE_STAGE ?= 6_final
readme-picture: doc/images/mce_top_layout.png doc/images/mce_channel_congestion.png doc/images/mce_top_congestion.png
doc/images/mce_top_layout.png: $(TOP_DIR)/pictures/$(README_PICTURE_STAGE)_small.png
	@mkdir -p $(@D)
	cp $< $@

# the top's congestion at global route, the south strip among it
doc/images/mce_top_congestion.png: $(TOP_DIR)/pictures/5_1_grt_congestion.png
	@mkdir -p $(@D)
	cp $< $@

# the partition's congestion at global route around the decoder's window
doc/images/mce_channel_congestion.png: $(CHANNEL_DIR)/pictures/5_1_grt_congestion.png
	@mkdir -p $(@D)
	cp $< $@

$(TOP_DIR)/pictures/%_small.png: $(TOP_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=900 DEF=$(TOP_DIR)/$*.def PICTURE=$@ $(level_environment) openroad -exit -no_init -threads $(NUM_THREADS) flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# protocol models, when present
MODEL_FRAGMENT = $(wildcard model/murphi/*.mk)
model:
	@test -n "$(MODEL_FRAGMENT)" || { echo "model: no make fragment in model/murphi"; exit 1; }
	$(MAKE) -f $(firstword $(MODEL_FRAGMENT)) model

tool-versions:
	@$(TOOL_VERSIONS)

clean-channel:
	rm -rf $(CHANNEL_DIR)
clean-top:
	rm -rf $(TOP_DIR)

# CI and the project's own checks, where present
-include ci.mk checks.mk

print-%:
	@echo '$($*)'

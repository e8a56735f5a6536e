.PHONY: handoff handoff-views-channel handoff-views-top handoff-clocks case-chain-list

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture bist
HANDOFF_THREADS = 2
HANDOFF_RUN = $(LAYOUT_TOOL) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= python3

# the files of one level in the hand-off folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v $(1).odb $(1).def scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef clock_insertion_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

HANDOFF_FILES = $(call handoff_files,mce_channel) $(call handoff_files,mce_top)

handoff: $(HANDOFF_DIR)/MANIFEST.json

# the manifest lists exactly the files above, and fails on one that is missing or empty
$(HANDOFF_DIR)/MANIFEST.json: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $@ \
	  --level mce_channel 6_final $(call handoff_files,mce_channel) \
	  --level mce_top '6_final from $(TOP_ROUTED_STAGE)' $(call handoff_files,mce_top)

# views that the flow makes of each routed level, copied so that a later stage run cannot change them
# $(1) level, $(2) level folder, $(3) routed views folder
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1).odb: $(2)/6_final.odb
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1).def: $(2)/6_final.odb
	@mkdir -p $$(@D)
	@cp $(2)/6_final.def $$@
$(HANDOFF_DIR)/$(1)/$(1).lef: $(3)/$(1).lef
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1).v: $(3)/$(1).v
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1)_physical.v: $(3)/$(1)_physical.v
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(3)/$(1)_%.spef
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(3)/$(1)_%.sdc
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/clock_insertion_%.txt: $(2)/reports/clock_insertion_%.txt
	$$(handoff_copy)
endef

define handoff_copy
@mkdir -p $(@D)
@cp $< $@
endef

$(eval $(call handoff_copies,mce_channel,$(CHANNEL_DIR),$(ROUTED_VIEWS)))
$(eval $(call handoff_copies,mce_top,$(TOP_DIR),$(TOP_ROUTED_VIEWS)))

# the netlist with every cell, fill, decap and taps among them, and supply connections
$(ROUTED_VIEWS)/mce_channel_physical.v: $(CHANNEL_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(HANDOFF_RUN) flow/handoff_netlist.tcl > $(CHANNEL_DIR)/logs/routed_views_physical.log 2>&1 \
	  || { tail -20 $(CHANNEL_DIR)/logs/routed_views_physical.log; exit 1; }

$(TOP_ROUTED_VIEWS)/mce_top_physical.v: $(TOP_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(HANDOFF_RUN) flow/handoff_netlist.tcl > $(TOP_DIR)/logs/routed_views_physical.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/routed_views_physical.log; exit 1; }

# the partition's constraints of each mode as read on its routed layout, like the top's; the top's script is
# generic
$(ROUTED_VIEWS)/mce_channel_%.sdc: $(CHANNEL_DIR)/6_final.odb $(ROUTED_VIEWS)/mce_channel_slow.spef flow/mce_top_mode_sdc.tcl $(wildcard sdc/mce_channel/*.sdc)
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@$(level_environment) MODE_SDC=$(dir $(CHANNEL_SDC))$*.sdc MODE_SPEF=$(ROUTED_VIEWS)/mce_channel_slow.spef OUTPUT_SDC=$@ \
	  $(HANDOFF_RUN) flow/mce_top_mode_sdc.tcl > $(CHANNEL_DIR)/logs/routed_views_$*_sdc.log 2>&1 \
	  || { tail -30 $(CHANNEL_DIR)/logs/routed_views_$*_sdc.log; exit 1; }

handoff-views-channel: $(ROUTED_VIEWS)/mce_channel_physical.v $(foreach mode,$(HANDOFF_MODES),$(ROUTED_VIEWS)/mce_channel_$(mode).sdc)
handoff-views-top: $(TOP_ROUTED_VIEWS)/mce_top_physical.v
handoff-clocks: $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_DIR)/reports/clock_insertion_$(corner).txt $(TOP_DIR)/reports/clock_insertion_$(corner).txt)

# chain lists, traced in the routed netlists; the top's runs through the partition's chains
CHAIN_LIST = $(HANDOFF_PYTHON) scripts/chain_list.py --libs $(SLOW_LIB_FILES)

$(HANDOFF_DIR)/mce_channel/scan_chains.txt: $(ROUTED_VIEWS)/mce_channel.v scripts/chain_list.py scripts/scan_trace.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(CHAIN_LIST) --level mce_channel --netlist $< --out $@

$(HANDOFF_DIR)/mce_top/scan_chains.txt: $(TOP_ROUTED_VIEWS)/mce_top.v $(ROUTED_VIEWS)/mce_channel.v scripts/chain_list.py scripts/scan_trace.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(CHAIN_LIST) --level mce_top --netlist $< --block mce_channel=$(ROUTED_VIEWS)/mce_channel.v --out $@

# the generator on a partition whose chain 4 is cut
case-chain-list:
	@mkdir -p $(CHECKS_DIR)/cases/chain_list
	@$(EXPECT_FAIL) 'chain 4: net chain4_q0 reaches nothing' $(CHAIN_LIST) --level mce_channel \
	  --netlist tests/cases/scan/mce_channel_cut.v --out $(CHECKS_DIR)/cases/chain_list/scan_chains.txt

# clock insertion of each level at each corner, on its routed layout and parasitics in the functional mode
$(CHANNEL_DIR)/reports/clock_insertion_%.txt: $(CHANNEL_DIR)/6_final.odb $(ROUTED_VIEWS)/mce_channel_%.spef flow/handoff_clocks.tcl $(wildcard sdc/mce_channel/*.sdc)
	@mkdir -p $(@D) $(CHANNEL_DIR)/logs
	@$(level_environment) LIB_FILES='$(call corner_libs,$(view_corner_$*))' CLOCK_CORNER=$* CLOCK_SPEF=$(ROUTED_VIEWS)/mce_channel_$*.spef \
	  CLOCK_SDC=$(dir $(CHANNEL_SDC))func.sdc CLOCK_REPORT=$@ $(HANDOFF_RUN) flow/handoff_clocks.tcl > $(CHANNEL_DIR)/logs/clock_insertion_$*.log 2>&1 \
	  || { tail -30 $(CHANNEL_DIR)/logs/clock_insertion_$*.log; exit 1; }

$(TOP_DIR)/reports/clock_insertion_%.txt: $(TOP_DIR)/6_final.odb $(TOP_ROUTED_VIEWS)/mce_top_%.spef $(ROUTED_VIEWS)/mce_channel_%.lib flow/handoff_clocks.tcl $(wildcard sdc/mce_top/*.sdc)
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@$(level_environment) LIB_FILES='$(call corner_libs,$(view_corner_$*))' ADDITIONAL_LIBS='$(MACRO_LIB_FILES) $(ROUTED_VIEWS)/mce_channel_$*.lib' \
	  CLOCK_CORNER=$* CLOCK_SPEF=$(TOP_ROUTED_VIEWS)/mce_top_$*.spef CLOCK_SDC=$(dir $(TOP_SDC))func.sdc CLOCK_REPORT=$@ \
	  $(HANDOFF_RUN) flow/handoff_clocks.tcl > $(TOP_DIR)/logs/clock_insertion_$*.log 2>&1 || { tail -30 $(TOP_DIR)/logs/clock_insertion_$*.log; exit 1; }

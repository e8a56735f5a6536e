# synthesis: gatesyn, driven by tools/synth.tcl
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# floorplan, placement, views and drop analysis: laypnr on the OpenROAD scripts in flow/
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_THREADS)

# simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIMULATOR) --version; $(EQUIVALENCE_TOOL) --version

# the layout tool's own settings, sourced by the flow's stages where a file of the stage's name exists
export LAYOUT_HOOKS_DIR = tools/hooks

# every tool that the build calls must be installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL) openroad signoff; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@$(TOOL_VERSIONS)

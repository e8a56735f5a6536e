mce_top_FLOORPLAN_SCRIPTS = flow/mce_top_outline.tcl flow/mce_top_blocks.tcl flow/mce_top_pins.tcl
mce_top_PDN_SCRIPTS = flow/mce_top_pdn.tcl
mce_top_REPORT_SCRIPTS = flow/mce_top_strips.tcl
mce_top_PLACE_SCRIPTS = flow/mce_top_anchors.tcl

$(TOP_DIR)/%: private DESIGN = mce_top

# synthesis
$(TOP_DIR)/%: private SYNTH_EFFORT = medium
# No enable at the top reaches this many registers, so synthesis infers no gates there and only the
# idle gates of the source stay. Inferred gates put most slice registers behind one or two gates, whose
# branches the tree builder does not balance against the free registers of the same tap.
$(TOP_DIR)/%: private CLOCK_GATE_MIN_BITS = 100000
$(TOP_DIR)/%: private BLACKBOX_MODULES = mce_channel

# floorplan: margin, west column, channel, partitions, margin from west to east, and
# margin, controller strip, partitions, fabric strip, margin from south to north
$(TOP_DIR)/%: private FLOORPLAN_OUTLINE_TCL = flow/mce_top_outline.tcl
$(TOP_DIR)/%: private PARTITION_MASTER = mce_channel
$(TOP_DIR)/%: private PARTITION_PATTERN = *u_channel*
$(TOP_DIR)/%: private PARTITION_COUNT = 8
$(TOP_DIR)/%: private WEST_COLUMN_WIDTH = 30.0
$(TOP_DIR)/%: private PARTITION_CHANNEL = 12.0
$(TOP_DIR)/%: private SOUTH_STRIP_HEIGHT = 24.0
$(TOP_DIR)/%: private NORTH_STRIP_HEIGHT = 12.0
$(TOP_DIR)/%: private CORE_MARGIN = 2.16 2.16
$(TOP_DIR)/%: private MACRO_PLACEMENT_TCL = flow/mce_top_blocks.tcl
$(TOP_DIR)/%: private IO_PLACEMENT_TCL = flow/mce_top_pins.tcl
$(TOP_DIR)/%: private NORTH_PINS = fab_*
$(TOP_DIR)/%: private SOUTH_PINS = pc_*
# clk enters the south edge between partitions 3 and 4, about which the row is symmetric
$(TOP_DIR)/%: private CORE_CLOCK_PORT = clk
$(TOP_DIR)/%: private CORE_CLOCK_CHANNEL = 3
$(TOP_DIR)/%: private IO_PLACER_H = M4
$(TOP_DIR)/%: private IO_PLACER_V = M5

# scan
$(TOP_DIR)/%: private SCAN_ENABLE_PORT = scan_en
$(TOP_DIR)/%: private SCAN_IN_PORT = scan_in
$(TOP_DIR)/%: private SCAN_OUT_PORT = scan_out
$(TOP_DIR)/%: private SCAN_CHAINS = 26
$(TOP_DIR)/%: private SCAN_FIRST_CHAIN = 192

# taps and power grid
$(TOP_DIR)/%: private PDN_TCL = flow/mce_top_pdn.tcl
$(TOP_DIR)/%: private MACRO_MASTERS = mce_channel
$(TOP_DIR)/%: private MACRO_HALO_X = 6.0
$(TOP_DIR)/%: private MACRO_HALO_Y = 0.54
$(TOP_DIR)/%: private TAP_DISTANCE = 25
$(TOP_DIR)/%: private M7_STRAP_WIDTH = 0.544
$(TOP_DIR)/%: private M7_STRAP_SPACING = 0.072
$(TOP_DIR)/%: private M7_STRAP_PITCH = 10.8
$(TOP_DIR)/%: private MESH_STRAP_WIDTH = 1.6
$(TOP_DIR)/%: private MESH_STRAP_SPACING = 1.0
$(TOP_DIR)/%: private MESH_STRAP_PITCH = 5.4
$(TOP_DIR)/%: private BUMP_PITCH = 50.0
$(TOP_DIR)/%: private BUMP_SIZE = 16.0

# early static drop: the plan's power density at the workload, and 1.25 times the workload
$(TOP_DIR)/%: private IR_POWER_DENSITY = 1.5
$(TOP_DIR)/%: private IR_WORKLOAD_FACTOR = 1.25
$(TOP_DIR)/%: private IR_SUPPLY_V = 0.7

# placement
# buffers wait for the repair stage, which sees each long wire whole and prices it on its layers
$(TOP_DIR)/%: private GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0
$(TOP_DIR)/%: private PLACE_ANCHORS_TCL = flow/mce_top_anchors.tcl
$(TOP_DIR)/%: private NORTH_ANCHOR_CELLS = *u_idle_controller.channel*.north_* *u_idle_controller.channel*.u_north_gate*
$(TOP_DIR)/%: private SOUTH_ANCHOR_CELLS = *u_idle_controller.channel*
# The TAP and the BIST done registers stay in the west column, so that the tck tree stays short; left
# free, the placer spread the TAP along the south strip. Each channel's stages of the done and fail
# synchronizers and its fail registers (five bits a channel) stay in the south strip beside their
# partition, named by the last index of their name and the bits a channel: the partition's own
# clock-to-output arc is 519 ps at the slow corner, so from the west column the far partitions missed
# the crossing's 714 ps bound by up to 340 ps.
$(TOP_DIR)/%: private WEST_ANCHOR_CELLS = u_tap.* u_bist_controller.done_q* u_bist_controller.done_sample_q*
$(TOP_DIR)/%: private CHANNEL_BIT_ANCHOR_CELLS = u_bist_controller.fail_q*=5 u_bist_controller.fail_sample_q*=5 \
  u_clock_reset.u_bist_done_sync.stage*=1 u_clock_reset.u_bist_fail_sync.stage*=5
$(TOP_DIR)/%: private STATION_ANCHOR_CELLS = *u_clock_reset.stage* *u_clock_reset.*_chain_q* *u_ahb_regs.station*
$(TOP_DIR)/%: private PLACED_REPORT_TCL = flow/mce_top_strips.tcl
$(TOP_DIR)/%: private PICTURE_HIDDEN_LAYERS = M8 M9 V7 V8
$(TOP_DIR)/%: private NORTH_STRIP_CELLS = *u_fab_req_slice* *u_fab_rsp_slice* *u_idle_controller.channel*.north_* *u_idle_controller.channel*.u_north_gate*
$(TOP_DIR)/%: private SOUTH_STRIP_CELLS = *u_pc_req_slice* *u_pc_rsp_slice* *u_idle_controller.channel*
$(TOP_DIR)/%: private CHANNEL_INDEX_REGEXP = \[([0-7])\\?\]
$(TOP_DIR)/%: private MIN_ROUTING_LAYER = M2
$(TOP_DIR)/%: private MIN_CLK_ROUTING_LAYER = M4
$(TOP_DIR)/%: private MAX_ROUTING_LAYER = M7
$(TOP_DIR)/%: private ROUTING_LAYER_ADJUSTMENT = 0.25
$(TOP_DIR)/%: private PLACE_DENSITY = 0.80
$(TOP_DIR)/%: private CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
$(TOP_DIR)/%: private CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
$(TOP_DIR)/%: private SLEW_MARGIN = 20
$(TOP_DIR)/%: private CAP_MARGIN = 20
$(TOP_DIR)/%: private MAX_WIRE_LENGTH = 150
$(TOP_DIR)/%: private TIE_SEPARATION = 5
# a buffer beside every port, as at the partition; without one, 705 ports met logic or a delay cell first
$(TOP_DIR)/%: private BUFFER_PORTS = 1
$(TOP_DIR)/%: private PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
$(TOP_DIR)/%: private SETUP_SLACK_MARGIN = 0
$(TOP_DIR)/%: private TNS_END_PERCENT = 100

# the floorplan stage writes its DEF beside the database, which the bump sources read
$(TOP_DIR)/2_floorplan.def: $(TOP_DIR)/2_floorplan.odb
	@test -s $@

# clock tree
# the corners whose mean gap sets the delay ahead of the hclk and tck roots
$(TOP_DIR)/%: private SHIFT_ROOT_CORNERS = slow fast
# setup slack that the shift hold repair leaves in hand for global routing (ps)
$(TOP_DIR)/%: private SHIFT_HOLD_SETUP_MARGIN = 50
# hold in hand (ps) on the words between the core tree and the hclk and tck roots in the shift repair
$(TOP_DIR)/%: private SHIFT_CROSSING_HOLD_MARGIN = 80
# link ports, whose registers must lie within this window of the mean arrival (ps)
$(TOP_DIR)/%: private CLOCK_PORT_PATTERNS = fab_* pc_*
$(TOP_DIR)/%: private CLOCK_PORT_WINDOW = 30

# the tree stage also reads these, which its own list of inputs leaves out
TOP_CLOCK_FILES = flow/mce_top_clock_spread.tcl
TOP_CLOCK_SETTINGS = SHIFT_ROOT_CORNERS SHIFT_HOLD_SETUP_MARGIN SHIFT_CROSSING_HOLD_MARGIN CLOCK_PORT_PATTERNS CLOCK_PORT_WINDOW
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/sums/4_cts_clock.sum
$(TOP_DIR)/sums/4_cts_clock.sum: $(TOP_CLOCK_FILES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_CLOCK_FILES); printf '%s\n' $(foreach name,$(TOP_CLOCK_SETTINGS),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi

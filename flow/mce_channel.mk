mce_channel_FLOORPLAN_SCRIPTS = flow/mce_channel_macros.tcl flow/mce_channel_pins.tcl
mce_channel_PDN_SCRIPTS = flow/mce_channel_pdn.tcl
mce_channel_REPORT_SCRIPTS =

$(CHANNEL_DIR)/%: private DESIGN = mce_channel

# synthesis
$(CHANNEL_DIR)/%: private SYNTH_EFFORT = medium
$(CHANNEL_DIR)/%: private CLOCK_GATE_MIN_BITS = 4
$(CHANNEL_DIR)/%: private BLACKBOX_MODULES =

# floorplan
$(CHANNEL_DIR)/%: private DIE_WIDTH = 105.8
$(CHANNEL_DIR)/%: private DIE_HEIGHT = 293.3
$(CHANNEL_DIR)/%: private CORE_MARGIN = 1.08 2.16
$(CHANNEL_DIR)/%: private MACRO_PLACEMENT_TCL = flow/mce_channel_macros.tcl
$(CHANNEL_DIR)/%: private MACROS_NORTH_WEST = *u_meta_way0?u_macro *u_meta_way1?u_macro *u_tag?u_macro
$(CHANNEL_DIR)/%: private MACROS_SOUTH_EAST = *u_read_staging?u_macro *u_write_staging?u_macro
$(CHANNEL_DIR)/%: private MACRO_STACK_GAP = 0.288
$(CHANNEL_DIR)/%: private MACRO_EDGE_WIDTH = 2.7
$(CHANNEL_DIR)/%: private IO_PLACEMENT_TCL = flow/mce_channel_pins.tcl
$(CHANNEL_DIR)/%: private NORTH_PINS = fab_*
$(CHANNEL_DIR)/%: private IO_PLACER_H = M4
$(CHANNEL_DIR)/%: private IO_PLACER_V = M5

# scan
$(CHANNEL_DIR)/%: private SCAN_ENABLE_PORT = scan_en
$(CHANNEL_DIR)/%: private SCAN_IN_PORT = scan_in
$(CHANNEL_DIR)/%: private SCAN_OUT_PORT = scan_out
$(CHANNEL_DIR)/%: private SCAN_CHAINS = 24
$(CHANNEL_DIR)/%: private SCAN_ENABLE_LEAF_LOADS = 24
$(CHANNEL_DIR)/%: private SCAN_ENABLE_BRANCHES = 4
$(CHANNEL_DIR)/%: private SCAN_ENABLE_SPAN = 60
$(CHANNEL_DIR)/%: private SCAN_ENABLE_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R

# taps and power grid
$(CHANNEL_DIR)/%: private PDN_TCL = flow/mce_channel_pdn.tcl
$(CHANNEL_DIR)/%: private MACRO_MASTERS = fakeram_256x64 fakeram7_64x256
$(CHANNEL_DIR)/%: private MACRO_HALO_X = 2.16
$(CHANNEL_DIR)/%: private MACRO_HALO_Y = 2.16
# The grid's halo above and below the macros is a row short of the rows' own, so that the straps reach
# the ground rail of the first row beyond it. With the same halo the straps began one rail higher, and
# that rail hung on 38 um of M2 beside the staging macros (0.749% VSS drop).
$(CHANNEL_DIR)/%: private PDN_HALO_Y = 1.89
$(CHANNEL_DIR)/%: private TAP_DISTANCE = 25
$(CHANNEL_DIR)/%: private M5_STRAP_WIDTH = 0.12
$(CHANNEL_DIR)/%: private M5_STRAP_PITCH = 5.4
$(CHANNEL_DIR)/%: private M5_STRAP_OFFSET = 0.3
$(CHANNEL_DIR)/%: private M6_STRAP_WIDTH = 0.288
$(CHANNEL_DIR)/%: private M6_STRAP_PITCH = 5.4
$(CHANNEL_DIR)/%: private M6_STRAP_OFFSET = 0.513

# placement
$(CHANNEL_DIR)/%: private GLOBAL_PLACEMENT_ARGS = -routability_driven
$(CHANNEL_DIR)/%: private PLACED_REPORT_TCL =
$(CHANNEL_DIR)/%: private PICTURE_HIDDEN_LAYERS = M6
$(CHANNEL_DIR)/%: private MIN_ROUTING_LAYER = M2
$(CHANNEL_DIR)/%: private MIN_CLK_ROUTING_LAYER = M4
$(CHANNEL_DIR)/%: private MAX_ROUTING_LAYER = M6
$(CHANNEL_DIR)/%: private ROUTING_LAYER_ADJUSTMENT = 0.25
$(CHANNEL_DIR)/%: private PLACE_DENSITY = 0.62
$(CHANNEL_DIR)/%: private CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
$(CHANNEL_DIR)/%: private CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
$(CHANNEL_DIR)/%: private SLEW_MARGIN = 20
$(CHANNEL_DIR)/%: private CAP_MARGIN = 20
$(CHANNEL_DIR)/%: private MAX_WIRE_LENGTH =
$(CHANNEL_DIR)/%: private BUFFER_PORTS = 1
$(CHANNEL_DIR)/%: private PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
$(CHANNEL_DIR)/%: private TIE_SEPARATION = 5
$(CHANNEL_DIR)/%: private SETUP_SLACK_MARGIN = 0
$(CHANNEL_DIR)/%: private TNS_END_PERCENT = 100

# clock tree
$(CHANNEL_DIR)/%: private CLOCK_PORT = clk
$(CHANNEL_DIR)/%: private ROOT_GATE = u_root_gate.u_icg
$(CHANNEL_DIR)/%: private ROOT_GATE_ENABLE_PORT = clk_en
$(CHANNEL_DIR)/%: private ROOT_GATE_CELL = ICGx8DC_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private CLOCK_LEG_REPEATERS = 1
$(CHANNEL_DIR)/%: private CLOCK_LEG_CELL = BUFx12f_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private CLOCK_TREE_SPLITS = 2x2 2x2
$(CHANNEL_DIR)/%: private CLOCK_TRUNK_CELLS = BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# A node's drivers stand this share of the way toward their parts: side by side at the node, the four
# drivers of the first split set the partition's worst static drop (0.69% on VSS against 0.5%, run 025).
$(CHANNEL_DIR)/%: private CLOCK_DRIVER_SPREAD = 0.15
$(CHANNEL_DIR)/%: private CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private CLOCK_TAP_FANOUT = 4
$(CHANNEL_DIR)/%: private CLOCK_LEAF_CELL = BUFx12f_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private CLOCK_LEAF_SIZE = 12
$(CHANNEL_DIR)/%: private CLOCK_LEAF_SPAN = 30
$(CHANNEL_DIR)/%: private CLOCK_GATE_LEAF_CELL = ICGx4_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private CLOCK_GATE_GROUP_SIZE = 18
$(CHANNEL_DIR)/%: private CLOCK_GATE_GROUP_SPAN = 20
$(CHANNEL_DIR)/%: private CLOCK_GROUP_CELL = BUFx8_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private CLOCK_WIRE_LAYER = M5
$(CHANNEL_DIR)/%: private CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
$(CHANNEL_DIR)/%: private MACRO_CLOCK_REACH = 40
$(CHANNEL_DIR)/%: private MACRO_CLOCK_STRAP_LAYER = M5
$(CHANNEL_DIR)/%: private HOLD_SLACK_MARGIN = 10
$(CHANNEL_DIR)/%: private SHIFT_SDC_FILE = sdc/mce_channel/shift.sdc

# routing
$(CHANNEL_DIR)/%: private GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M6 0.15
$(CHANNEL_DIR)/%: private GLOBAL_ROUTE_ITERATIONS = 100
$(CHANNEL_DIR)/%: private ROUTE_HOLD_SLACK_MARGIN = 15
$(CHANNEL_DIR)/%: private ANTENNA_RATIO_MARGIN = 10
$(CHANNEL_DIR)/%: private FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach size,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(size)_ASAP7_75t_$(vt)))
$(CHANNEL_DIR)/%: private CONGESTION_INSTANCES = u_decoder.window_q*
$(CHANNEL_DIR)/%: private CONGESTION_MARGIN = 5

source $::env(FLOW_DIR)/load.tcl
# setup is judged in the functional mode, in which sign-off holds scan_en by case analysis
load_stage 2_floorplan $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
source_hook 3_1_global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

global_placement -timing_driven {*}$::env(GLOBAL_PLACEMENT_ARGS) -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
if {[info exists ::env(PLACE_ANCHORS_TCL)] && $::env(PLACE_ANCHORS_TCL) ne ""} {
  source $::env(PLACE_ANCHORS_TCL)
}

save_stage 3_1_global_place

source $::env(FLOW_DIR)/load.tcl
load_stage 3_3_resize

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 3_4_detail_place
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

source $::env(FLOW_DIR)/placed_stats.tcl
if {$::env(PLACED_REPORT_TCL) ne ""} {
  source $::env(PLACED_REPORT_TCL)
}

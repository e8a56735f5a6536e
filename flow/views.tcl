source $::env(FLOW_DIR)/load.tcl

# one corner a session, so that no view takes another corner's delays
read_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
set views $::env(RESULTS_DIR)/views

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$::env(VIEW).lib
}

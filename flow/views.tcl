source $::env(FLOW_DIR)/load.tcl

# one corner a session, so that no view takes another corner's delays
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(RESULTS_DIR)/views"}]
set routed [string match 6_* $stage]
read_libraries
read_db $::env(RESULTS_DIR)/$stage.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
} else {
  # a routed partition has its tree, so its views carry the clock latency; the constraints are read
  # behind the parasitics, since their port budgets count from the clock's mean arrival
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $view_dir/$::env(DESIGN)_$::env(VIEW).spef
    read_spef $view_dir/$::env(DESIGN)_$::env(VIEW).spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
  } else {
    read_sdc $::env(VIEW_SDC)
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) $view_dir/$::env(DESIGN)_$::env(VIEW).lib
}

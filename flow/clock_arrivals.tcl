source $::env(FLOW_DIR)/load.tcl
load_corners $::env(STAGE) $::env(PLACE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# each corner reads the extracted parasitics, ahead of the constraints whose budgets follow the tree
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(CLOCK_REPORT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC_FILE)

report_clock_arrivals $::env(CLOCK_PORT) {slow fast}

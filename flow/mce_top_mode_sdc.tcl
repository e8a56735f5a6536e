source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# one mode's constraints as read on the routed layout, with the port budgets resolved against its tree
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUTPUT_SDC)

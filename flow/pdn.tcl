source $::env(FLOW_DIR)/load.tcl
load_stage 2_2_scan

# rows under macro halos go, then taps and end caps on what is left
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

source $::env(PDN_TCL)
pdngen

save_stage 2_3_pdn
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def

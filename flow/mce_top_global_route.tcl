source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_corners 4_cts $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first route
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -verbose
estimate_parasitics -global_routing
report_corners grt

# slews and setup on the routed estimate; hold was repaired behind the tree, and a second round here
# put over 14,000 buffers into the south strip, which overflowed it and cost setup
source_hook 5_1_grt
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners grt_repaired

set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt]
puts "grt: $violations antenna violations"
check_placement -verbose
connect_supplies

# the last route is made afresh, so that its guides cover every repair
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set report $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -congestion_report_file $report -verbose
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "grt: $overflow congested gcell edges"
estimate_parasitics -global_routing
report_corners grt_final
report_clock_skew
report_design_area

save_stage 5_1_grt
write_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segments
if {$overflow > $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT)} {
  error "grt: $overflow congested gcell edges, see $report"
}

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_corners 5_1_grt $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segments

# fill and decap cells go in ahead of the router, which then keeps its wires clear of them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

source_hook 5_2_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]

# The router ends a call whose count falls slowly; a level may give a further call a wall-time
# budget, in which it keeps trying new starts while they gain (the call is the tool's own).
if {$violations > 0 && [info exists ::env(DETAIL_ROUTE_TIME_LIMIT)] && $::env(DETAIL_ROUTE_TIME_LIMIT) ne ""} {
  puts "route: $violations violations after the first call"
  source_hook 5_2_route_retry
  set violations [detailed_route_num_drvs]
}
puts "route: $violations violations left by the router"
puts "route: [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt] antenna violations"

save_stage 5_2_route
if {$violations > 0} {
  error "route: $violations violations left by the router"
}

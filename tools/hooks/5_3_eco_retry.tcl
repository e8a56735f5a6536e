# a further router call with a wall-time budget for new starts, the router's own option
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

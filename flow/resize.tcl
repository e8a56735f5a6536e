source $::env(FLOW_DIR)/load.tcl
# setup is judged in the functional mode, in which sign-off holds scan_en by case analysis
load_stage 3_2_scan_stitch $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
source_hook 3_3_resize
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# buffer trees on high fan-out nets (scan enable among them), slew and capacitance
set wire_options {}
if {$::env(MAX_WIRE_LENGTH) ne ""} {
  set wire_options [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$wire_options
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$::env(TIELO_CELL)/L]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$::env(TIEHI_CELL)/H]

# first setup repair against ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# timing repair can leave long wires behind its new buffers
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$wire_options
connect_supplies

save_stage 3_3_resize

source $::env(FLOW_DIR)/load.tcl
# setup is judged in the functional mode, in which sign-off holds scan_en by case analysis
load_stage 3_2_scan_stitch $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
source_hook 3_3_resize
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Long wires of a top are held to its upper layers, which the estimates and repairs then price. A
# wire from strip to strip over a hardened partition can take only the top layer, and no buffer can
# stand on its way; a wire along a strip past two partitions (chain ends, the register bus) takes
# the four layers from the top down, since on M2 and M3 it would lose too much.
if {[info exists ::env(PARTITION_MASTER)] && $::env(PARTITION_MASTER) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set partition [[lindex [find_insts $::env(PARTITION_PATTERN)] 0] getBBox]
  set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set upper_layers "[[$tech findRoutingLayer [expr {[$top_layer getRoutingLevel] - 3}]] getName]-[$top_layer getName]"
  set crossings {}
  set long_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 16} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] placed x y
      if {$placed} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::min {*}$ys] < [$partition yMin] && [tcl::mathfunc::max {*}$ys] > [$partition yMax]} {
      lappend crossings [$net getName]
    } elseif {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 2 * [$partition getDX]} {
      lappend long_wires [$net getName]
    }
  }
  if {[llength $crossings]} {
    set_net_routing -layers [$top_layer getName] [get_nets $crossings]
  }
  if {[llength $long_wires]} {
    set_net_routing -layers $upper_layers [get_nets $long_wires]
  }
  puts "resize: [llength $crossings] nets cross a partition on [$top_layer getName], [llength $long_wires] long wires on $upper_layers"
}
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

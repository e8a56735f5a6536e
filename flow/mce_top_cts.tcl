source $::env(FLOW_DIR)/load.tcl
# the tree and setup repair go by the functional mode, in which sign-off holds scan_en by case analysis
load_corners 3_place $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corners {slow fast}

# midway between early and late arrival of the rising clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# partition clock pins wait outside the register tree
set core_mux [$block findInst $::env(CORE_CLOCK_MUX)]
if {$core_mux eq "NULL"} {
  error "no core clock multiplexer $::env(CORE_CLOCK_MUX)"
}
set core_net [[$core_mux findITerm Y] getNet]
set partition_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] != $::env(PARTITION_COUNT)} {
  error "[llength $partition_pins] partition clock pins on [$core_net getName], not $::env(PARTITION_COUNT)"
}
foreach iterm $partition_pins {
  $iterm disconnect
}
puts "cts: [llength $partition_pins] partition clock pins held out of the register tree"

# register trees of clk, hclk and tck
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement
foreach corner $corners {
  set register_arrival($corner) [mean_clock_arrival clk $corner]
  puts [format "cts: top registers' mean arrival at %s %.1f ps" $corner $register_arrival($corner)]
}

# partition trunk: from a root buffer beside the multiplexer along the south strip to the middle of the
# row, then a binary tree of equal legs to the eight clock pins, with a leaf buffer under each pin
set trunk_y $::env(CLOCK_TRUNK_Y)
set leg_step $::env(CLOCK_TRUNK_STEP)
set buffer $::env(CLOCK_TRUNK_BUFFER)
set trunk_nets {}
set pins_by_x {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins_by_x [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}
set pins_by_x [lsort -real -index 0 $pins_by_x]

lassign [$core_mux getLocation] mux_x mux_y
set root_x [expr {$mux_x / double($dbu) + 3.0}]
set root_y [expr {$mux_y / double($dbu)}]
set root [place_cell $buffer clock_trunk_root $root_x $root_y]
[$root findITerm A] connect $core_net

# a repeated wire between two points, leaving the net that arrives at the far end
set trunk_count 0
proc repeated_leg {from_net x0 y0 x1 y1} {
  global trunk_count trunk_nets leg_step buffer
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $leg_step)))}]
  set net $from_net
  for {set i 1} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    set cell [place_cell $buffer clock_trunk_[incr trunk_count] $x $y]
    [$cell findITerm A] connect $net
    set net [clock_net clknet_trunk_$trunk_count]
    [$cell findITerm Y] connect $net
    lappend trunk_nets [$net getName]
  }
  return $net
}

# binary legs over a sorted list of pins, from a node at the middle of their span; every pin then
# lies behind the same number of buffers and the same length of wire
proc binary_legs {net x pins} {
  global trunk_y
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    if {[llength $part] == 1} {
      lassign [lindex $part 0] pin_x pin_y iterm
      set leaf_net [repeated_leg $net $x $trunk_y $pin_x [expr {$pin_y - 3.0}]]
      $iterm connect $leaf_net
      continue
    }
    set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set child [repeated_leg $net $x $trunk_y $middle $trunk_y]
    binary_legs $child $middle $part
  }
}

set root_net [clock_net clknet_trunk_root]
[$root findITerm Y] connect $root_net
lappend trunk_nets [$root_net getName]
set centre [expr {([lindex $pins_by_x 0 0] + [lindex $pins_by_x end 0]) / 2.0}]
set corner_net [repeated_leg $root_net $root_x $root_y $root_x $trunk_y]
set centre_net [repeated_leg $corner_net $root_x $trunk_y $centre $trunk_y]
binary_legs $centre_net $centre $pins_by_x
puts "cts: partition trunk of $trunk_count buffers ($buffer)"

# the registers' mean less the partition's own insertion delay, against the pins' mean arrival
proc partition_offsets {} {
  global partition_pins corners register_arrival
  foreach corner $corners {
    set sum 0.0
    foreach iterm $partition_pins {
      set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]}]
    }
    set mean [expr {$sum / [llength $partition_pins]}]
    dict set offsets $corner [expr {$register_arrival($corner) - $::env(PARTITION_CLOCK_LATENCY_[string toupper $corner]) - $mean}]
  }
  return $offsets
}

# a delay buffer after the driver of a net, taking over every load but those of the cells named
set delay_count 0
proc delay_after {net keep x y} {
  global delay_count
  set cell [place_cell $::env(CLOCK_DELAY_BUFFER) clock_delay_[incr delay_count] $x $y]
  set late [clock_net clknet_delay_$delay_count]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} continue
    $iterm disconnect
    $iterm connect $late
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $late
  return $late
}

# whichever side is early gets delay buffers at its root until the offset is within the tolerance at
# the corner named
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    set reference $pin
    break
  }
}
estimate_parasitics -placement
foreach corner $corners {
  set reference_arrival($corner) [clock_arrival $reference $corner]
}
set offsets [partition_offsets]
puts "cts: partition pins early by the registers' mean less their insertion delay: $offsets"
set register_side $core_net
set partition_side $root_net
for {set round 0} {$round < $::env(CLOCK_DELAY_LIMIT)} {incr round} {
  set offset [dict get $offsets $::env(CLOCK_BALANCE_CORNER)]
  if {abs($offset) <= $::env(CLOCK_BALANCE_TOLERANCE)} break
  if {$offset > 0} {
    set partition_side [delay_after $partition_side {} [expr {$root_x + 1.0}] [expr {$root_y - 1.0 - 0.27 * $delay_count}]]
  } else {
    set register_side [delay_after $register_side {clock_trunk_root} [expr {$root_x + 3.0}] [expr {$root_y + 1.0 + 0.27 * $delay_count}]]
  }
  estimate_parasitics -placement
  foreach corner $corners {
    set now [clock_arrival $reference $corner]
    set register_arrival($corner) [expr {$register_arrival($corner) + $now - $reference_arrival($corner)}]
    set reference_arrival($corner) $now
  }
  set offsets [partition_offsets]
  puts "cts: after $delay_count delay buffers: $offsets"
}
puts "cts: $delay_count delay buffers ($::env(CLOCK_DELAY_BUFFER)), final offsets $offsets"

# wider and farther spaced trunk wires
if {$::env(CLOCK_TRUNK_NDR)} {
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "cts: [llength $trunk_nets] trunk nets at double width and spacing"
}

report_clock_skew
report_clock_latency
report_corners cts

# port budgets follow the tree; slews, then setup and hold at both corners
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement
source_hook 4_cts
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners functional

# shift hold through the chains
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners shift

# the shift mode's case analysis stays loaded, so no timing is reported after this point
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 4_cts

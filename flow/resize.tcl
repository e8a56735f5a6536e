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

# scan enable tree
# The enable is held by case analysis in every timed mode, so repair neither balances it nor minds
# its slew. The buffers on it are replaced by a tree of equal depth from the port, built by bisecting
# the placed loads, and kept from later repair.
if {[info exists ::env(SCAN_ENABLE_LEAF_LOADS)] && $::env(SCAN_ENABLE_LEAF_LOADS) ne ""} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
  lassign $::env(SCAN_ENABLE_BUFFERS) leaf_cell branch_cell

  # loads behind the buffers and inverter pairs already on the net
  set loads {}
  set old_insts {}
  set pending [list [list $scan_enable 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend old_insts $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } elseif {$inverted} {
        error "scan enable tree: [$inst getName] takes the inverted enable"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $old_insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set items {}
  foreach iterm $loads {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list [expr {round($x)}] [expr {round($y)}] $iterm]
  }

  # levels from the leaves up to a single buffer
  set level 0
  set buffers 0
  set tree {}
  set size $::env(SCAN_ENABLE_LEAF_LOADS)
  set cell $leaf_cell
  while {[llength $items] > 1} {
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set next {}
    set index 0
    foreach group [bisect_groups $items $groups] {
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
      lassign [clear_of_macros $x $y] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend tree $buffer $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    incr buffers $index
    puts "resize: scan enable level $level, $index buffers of [[$buffer getMaster] getName] over [llength $items] loads"
    set items $next
    set size $::env(SCAN_ENABLE_BRANCHES)
    set cell $branch_cell
    incr level
  }

  # a trunk from the port buffer at the pin, repeated every SCAN_ENABLE_SPAN, which all loads share
  lassign [lindex $items 0] top_x top_y top_input
  lassign [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getFirstPinLocation] placed pin_x pin_y
  lassign [clear_of_macros $pin_x $pin_y] pin_x pin_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {(abs($top_x - $pin_x) + abs($top_y - $pin_y)) / double($dbu)}]
  set repeaters [expr {int(ceil($length / $::env(SCAN_ENABLE_SPAN)))}]
  set input [$block findNet $::env(SCAN_ENABLE_PORT)]
  for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    set name scan_enable_trunk_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $buffer setLocation {*}[clear_of_macros [expr {round($pin_x + $fraction * ($top_x - $pin_x))}] [expr {round($pin_y + $fraction * ($top_y - $pin_y))}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lappend tree $buffer $net
    set input $net
  }
  $top_input connect $input
  incr buffers $repeaters
  foreach object $tree {
    $object setDoNotTouch 1
  }
  puts "resize: scan enable tree of $buffers buffers in $level levels and a trunk of $repeaters to [llength $loads] pins, [llength $old_insts] old buffers removed"
  estimate_parasitics -placement
}

# a buffer at every port that switches; buffer_ports leaves out inputs under case analysis
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$name in [list $::env(CLOCK_PORT) $::env(SCAN_ENABLE_PORT)]} continue
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend cells [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength [lsearch -all -inline -not -regexp $cells {^BUF}]]} {
      lappend found $name
    }
  }
  return $found
}

# buffer_ports skips inputs under case analysis, such as the scan inputs outside shift
proc buffer_unbuffered_ports {} {
  foreach name [unbuffered_ports] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
    puts "resize: buffer inserted on $name"
  }
  estimate_parasitics -placement
}

if {[info exists ::env(BUFFER_PORTS)] && $::env(BUFFER_PORTS) eq "1"} {
  buffer_ports -inputs -outputs
  buffer_unbuffered_ports
}

# buffer trees on high fan-out nets, slew and capacitance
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

# setup repair can take out a port's buffer on a net that it rebuffers
if {[info exists ::env(BUFFER_PORTS)] && $::env(BUFFER_PORTS) eq "1"} {
  buffer_unbuffered_ports
  set unbuffered [unbuffered_ports]
  if {[llength $unbuffered]} {
    error "resize: [llength $unbuffered] ports meet logic with no buffer: [lrange $unbuffered 0 9]"
  }
}

save_stage 3_3_resize

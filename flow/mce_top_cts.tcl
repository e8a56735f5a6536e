source $::env(FLOW_DIR)/load.tcl
# the tree and setup repair go by the functional mode, in which sign-off holds scan_en by case analysis
load_corners 3_place $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corners {slow fast}

# partition insertion delay by corner, measured on its routed views
foreach report $::env(PARTITION_CLOCK_REPORTS) {
  regexp {partition_clock_([a-z]+)\.txt$} $report -> corner
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {insertion ([0-9.]+)} $text -> value]} {
    error "no insertion delay in $report"
  }
  set insertion($corner) $value
}
foreach corner $corners {
  if {![info exists insertion($corner)]} {
    error "no partition insertion delay for the $corner corner"
  }
  puts [format "cts: partition insertion delay %.1f ps at the %s corner" $insertion($corner) $corner]
}

source $::env(FLOW_DIR)/mce_top_clock_spread.tcl

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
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

proc micron_xy {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# core root and partitions
set core_mux [$block findInst $::env(CORE_CLOCK_MUX)]
if {$core_mux eq "NULL"} {
  error "no core clock multiplexer $::env(CORE_CLOCK_MUX)"
}
set core_net [[$core_mux findITerm Y] getNet]
set partitions {}
foreach inst [find_insts $::env(PARTITION_PATTERN)] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set box [$inst getBBox]
  lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $inst]
}
set partitions [lsort -real -index 0 $partitions]
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "[llength $partitions] partitions, not $::env(PARTITION_COUNT)"
}
set half_channel [expr {$::env(PARTITION_CHANNEL) / 2.0}]

# the strip or column that a cell stands in: west, or a channel with its side
proc cell_group {inst} {
  global partitions half_channel
  lassign [micron_xy $inst] x y
  if {$x < [lindex $partitions 0 0] - $half_channel} {
    return west
  }
  set index 0
  foreach partition $partitions {
    lassign $partition x1 y1 x2 y2
    if {$x < $x2 + $half_channel || $index == [llength $partitions] - 1} {
      return [list [expr {$y > ($y1 + $y2) / 2.0 ? "north" : "south"}] $index]
    }
    incr index
  }
}

# sinks of the core root by group; the enable register beside each partition pin goes with the pin
set sinks {}
set pin_count 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set index [lsearch -index 4 $partitions $inst]
    dict lappend sinks [list pin $index] $iterm
    incr pin_count
    continue
  }
  set group [cell_group $inst]
  if {[string match $::env(PARTITION_ENABLE_CELLS) [$inst getName]]} {
    set group [list pin [lindex $group 1]]
  }
  dict lappend sinks $group $iterm
}
if {$pin_count != $::env(PARTITION_COUNT)} {
  error "$pin_count partition clock pins on [$core_net getName], not $::env(PARTITION_COUNT)"
}
dict for {group iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "cts: [llength [dict keys $sinks]] sink groups on [$core_net getName]"

# repeated wire between two points, returning the net at the far end; where inverters repeat it, each
# net's polarity is kept so that every leaf can be set upright
set trunk_nets {}
set trunk_cells {}
set trunk_count 0
set inverted {}
proc repeated_leg {from_net x0 y0 x1 y1} {
  global trunk_count trunk_nets trunk_cells inverted
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
  set net $from_net
  set polarity [expr {[dict exists $inverted [$net getName]] ? [dict get $inverted [$net getName]] : 0}]
  for {set i 1} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    set cell [place_cell $::env(CLOCK_TRUNK_REPEATER) clock_trunk_[incr trunk_count] $x $y]
    lappend trunk_cells $cell
    [$cell findITerm A] connect $net
    set net [clock_net clknet_trunk_$trunk_count]
    [$cell findITerm Y] connect $net
    lappend trunk_nets [$net getName]
    if {[regexp {^(INV|CKINV)} $::env(CLOCK_TRUNK_REPEATER)]} {
      set polarity [expr {1 - $polarity}]
    }
  }
  dict set inverted [$net getName] $polarity
  return $net
}

# the last repeater ahead of an inverted leaf becomes a buffer
proc upright {net} {
  global inverted
  if {![dict get $inverted [$net getName]]} return
  set driver [[$net getFirstOutput] getInst]
  $driver swapMaster [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  dict set inverted [$net getName] 0
}

# a buffer at a point that drives a new net
proc tap_driver {name from_net x y} {
  global trunk_cells
  set cell [place_cell $::env(CLOCK_TRUNK_BUFFER) $name $x $y]
  lappend trunk_cells $cell
  [$cell findITerm A] connect $from_net
  set net [clock_net clknet_$name]
  [$cell findITerm Y] connect $net
  return $net
}

# H-tree: binary legs from a node at the middle of the leaves' span, so that every leaf lies behind
# the same number of buffers and the same length of wire
proc binary_legs {net x y leaves side} {
  global leaf_nets
  set half [expr {[llength $leaves] / 2}]
  foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    if {[llength $part] == 1} {
      lassign [lindex $part 0] leaf_x index
      set leaf [repeated_leg $net $x $y $leaf_x $y]
      upright $leaf
      dict set leaf_nets [list $side $index] $leaf
      continue
    }
    set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    binary_legs [repeated_leg $net $x $y $middle $y] $middle $y $part $side
  }
}

# the root's cells and the idle gates take fast, strong masters, since each stands ahead of every register
foreach {pattern master} [list $::env(CORE_CLOCK_MUX) $::env(CORE_CLOCK_MUX_CELL) $::env(TOP_CLOCK_GATES) $::env(TOP_CLOCK_GATE_CELL)] {
  foreach inst [find_insts $pattern] {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# Root beside the clk pin in the south strip. The multiplexer and the clk port's buffer move there
# from wherever placement left them, and test_clk reaches the multiplexer from the west edge as a
# buffered leg along the strip.
lassign [core_box] core_lx core_ly core_ux core_uy
set south_y $::env(CLOCK_TRUNK_Y)
set north_y [expr {$core_uy - $::env(CLOCK_TRUNK_Y)}]
set clock_port [$block findBTerm $::env(CORE_CLOCK_PORT)]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set root_x [expr {$port_x / double($dbu)}]
$core_mux setLocation [expr {round(($root_x - 1.0) * $dbu)}] [expr {round($south_y * $dbu)}]
$core_mux setPlacementStatus PLACED
set port_driver [[[$core_mux findITerm $::env(CORE_CLOCK_MUX_FUNCTION_PIN)] getNet] getFirstOutput]
if {$port_driver ne "NULL"} {
  [$port_driver getInst] swapMaster [[ord::get_db] findMaster $::env(CORE_CLOCK_PORT_BUFFER)]
  [$port_driver getInst] setLocation [expr {round(($root_x - 1.0) * $dbu)}] [expr {round(($south_y - 2.0) * $dbu)}]
}
set mux_y $south_y

# Placement repair buffered test_clk as a long signal net toward wherever the multiplexer then stood.
# The leg starts at the port's own buffer, and the repair buffers that fed only the multiplexer go.
set test_port_net [[$block findBTerm $::env(TEST_CLOCK_PORT)] getNet]
set test_input [$core_mux findITerm $::env(CORE_CLOCK_MUX_TEST_PIN)]
set test_net [$test_input getNet]
set test_chain {}
while {$test_net ne $test_port_net} {
  set driver [$test_net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "test_clk reaches the core multiplexer through [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]"
  }
  set source [[[$driver getInst] findITerm A] getNet]
  if {$source eq $test_port_net} break
  lappend test_chain [$driver getInst]
  set test_net $source
}
$test_input disconnect
set removed 0
foreach inst $test_chain {
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} break
  set dead [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $dead
  incr removed
}
set test_driver [$test_net getFirstOutput]
if {$test_driver eq "NULL"} {
  set test_from [[$block findBTerm $::env(TEST_CLOCK_PORT)] getFirstPinLocation]
  set test_x [expr {[lindex $test_from 1] / double($dbu)}]
  set test_y [expr {[lindex $test_from 2] / double($dbu)}]
} else {
  [$test_driver getInst] swapMaster [[ord::get_db] findMaster $::env(CORE_CLOCK_PORT_BUFFER)]
  lassign [micron_xy [$test_driver getInst]] test_x test_y
}
set net [repeated_leg $test_net $test_x $test_y $test_x $south_y]
set net [repeated_leg $net $test_x $south_y [expr {$root_x - 3.0}] $south_y]
upright $net
$test_input connect $net
puts [format "cts: test_clk leg of %.0f um to the core root, %d repair buffers taken off" [expr {abs($root_x - $test_x) + abs($south_y - $test_y)}] $removed]

set root [place_cell $::env(CLOCK_TRUNK_BUFFER) clock_trunk_root [expr {$root_x + 1.0}] $south_y]
lappend trunk_cells $root
[$root findITerm A] connect $core_net
set root_net [clock_net clknet_trunk_root]
[$root findITerm Y] connect $root_net
lappend trunk_nets [$root_net getName]

set leaves {}
set index 0
foreach partition $partitions {
  set pin [lindex [dict get $sinks [list pin $index]] 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  lappend leaves [list [expr {$pin_x / double($dbu)}] $index]
  set pin_at($index) [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  incr index
}
set leaf_nets {}

# south strip: a binary tree from the root to the partition pins, the controller slices and, from
# its first leaf, the west column
binary_legs $root_net $root_x $south_y $leaves south

# North strip: one leg up the channel beside the root, unbuffered since the partitions' halos leave
# the channel no rows, on a strong driver and a wide wire, then the same binary tree along the strip.
set leg_driver [place_cell $::env(CLOCK_LEG_BUFFER) clock_trunk_leg [expr {$root_x - 2.0}] $south_y]
lappend trunk_cells $leg_driver
[$leg_driver findITerm A] connect $core_net
set leg_net [clock_net clknet_trunk_leg]
[$leg_driver findITerm Y] connect $leg_net
lappend trunk_nets [$leg_net getName]
set north_root [place_cell $::env(CLOCK_TRUNK_BUFFER) clock_trunk_north $root_x $north_y]
lappend trunk_cells $north_root
[$north_root findITerm A] connect $leg_net
set north_net [clock_net clknet_trunk_north]
[$north_root findITerm Y] connect $north_net
lappend trunk_nets [$north_net getName]
binary_legs $north_net $root_x $north_y $leaves north
puts "cts: trunks and H-trees of $trunk_count repeaters ($::env(CLOCK_TRUNK_REPEATER)) to [dict size $leaf_nets] leaves"

# the trunks take wider, farther spaced wires, before any arrival is measured
if {$::env(CLOCK_TRUNK_NDR)} {
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "cts: [llength $trunk_nets] trunk nets at double width and spacing"
}

# taps under each leaf: the partition pin with its enable register beside it, and the slices
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [micron_xy [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# A tap's clock gates and its free registers get a driver each. Behind a gate the registers come a
# gate and a tree later than free ones on the same tap, and the tree builder does not even them out;
# as two groups, the free side gets delay buffers ahead of its driver like any early group.
proc tap_groups {side index from_net iterms} {
  global tap_nets group_driver
  set parts {}
  foreach iterm $iterms {
    set part [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "${side}_gates" : $side}]
    dict lappend parts $part $iterm
  }
  dict for {part members} $parts {
    set name [expr {$index eq "" ? "clock_$part" : "clock_${part}_$index"}]
    lassign [centroid $members] x y
    set net [tap_driver $name $from_net $x $y]
    foreach iterm $members {
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    dict set group_driver [concat $part $index] $name
  }
}

set tap_nets {}
set group_driver {}
foreach partition $partitions {
  lassign $partition x1 y1 x2 y2 inst
  set index [lsearch -index 4 $partitions $inst]
  lassign $pin_at($index) pin_x pin_y

  set net [tap_driver clock_pin_$index [dict get $leaf_nets [list south $index]] $pin_x [expr {$y1 - 2.0}]]
  foreach iterm [dict get $sinks [list pin $index]] {
    $iterm connect $net
  }
  dict set group_driver [list pin $index] clock_pin_$index

  foreach side {south north} {
    if {![dict exists $sinks [list $side $index]]} continue
    tap_groups $side $index [dict get $leaf_nets [list $side $index]] [dict get $sinks [list $side $index]]
  }
}

# the west column's registers hang on the first leaf, whose leg back west is short
if {[dict exists $sinks west]} {
  lassign [centroid [dict get $sinks west]] x y
  set net [repeated_leg [dict get $leaf_nets {south 0}] [lindex $leaves 0 0] $south_y $x $south_y]
  set net [repeated_leg $net $x $south_y $x $y]
  upright $net
  tap_groups west "" $net [dict get $sinks west]
}
puts "cts: [llength $tap_nets] taps for the register trees"

# register trees under the taps, behind every gate, and the hclk and tck trees
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    lappend found [$out getName] {*}[gated_nets $out]
  }
  return $found
}
# A tap whose loads are a few clock gates drives them directly: a tree there adds a buffer level
# ahead of every gated register.
proc gates_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  expr {$loads <= $::env(CLOCK_GATE_TAP_LOADS)}
}
set tree_nets {}
set direct_taps 0
foreach name $tap_nets {
  set net [$block findNet $name]
  if {[gates_only $net]} {
    incr direct_taps
  } else {
    lappend tree_nets $name
  }
  lappend tree_nets {*}[gated_nets $net]
}
puts "cts: $direct_taps taps drive their clock gates directly"
# The hclk and tck trees get a root buffer of their own, so that they can be balanced against the
# core tree: in shift every root runs on test_clk, and words that cross between the domains are then
# timed as paths of one clock.
set root_index 0
foreach mux $::env(FUNCTION_CLOCK_MUXES) {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no clock multiplexer $mux"
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign [micron_xy $inst] x y
  set name clock_root_[incr root_index]
  set root_net [tap_driver $name $net [expr {$x + 3.0}] $y]
  foreach iterm $loads {
    $iterm connect $root_net
  }
  dict set group_driver [list root $root_index] $name
  lappend tree_nets [$root_net getName] {*}[gated_nets $root_net]
}
puts "cts: trees on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement


# Leaf nets: each net that drives register clock pins, with its registers. The tree builder gives
# every gated net its own tree and does not balance them, so registers behind one or two gates came
# 50 and 90 ps after the ungated ones of the same tap. Each leaf net whose registers are early gets
# delay cells after its driver, for its registers alone, until it meets the tap's latest leaf.
proc leaf_nets {net} {
  set found {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp $::env(REGISTER_MASTERS) [$master getName]]} {
      lappend registers $iterm
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[leaf_nets [$out getNet]]
      }
    }
  }
  if {[llength $registers]} {
    lappend found [list $net $registers]
  }
  return $found
}

proc mean_arrival {iterms corners} {
  set step [expr {max(1, [llength $iterms] / 4)}]
  set sum 0.0
  set count 0
  foreach corner $corners {
    for {set i 0} {$i < [llength $iterms]} {incr i $step} {
      set iterm [lindex $iterms $i]
      set sum [expr {$sum + [rising_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# a delay cell after a net's driver that takes over the registers named
set delay_count 0
set delay_cells {}
proc delay_registers {net registers} {
  global delay_count delay_cells
  lassign [micron_xy [[$net getFirstOutput] getInst]] x y
  set cell [place_cell $::env(CLOCK_DELAY_BUFFER) clock_delay_[incr delay_count] [expr {$x + 0.5}] $y]
  lappend delay_cells $cell
  set late [clock_net clknet_delay_$delay_count]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $late
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $late
  }
  return $late
}

set leaf_delays 0
if {$::env(CLOCK_LEAF_BALANCE)} {
  estimate_parasitics -placement
}
dict for {group name} $group_driver {
  if {!$::env(CLOCK_LEAF_BALANCE) || [lindex $group 0] eq "pin"} continue
  set leaves [leaf_nets [[[$block findInst $name] findITerm Y] getNet]]
  if {[llength $leaves] < 2} continue
  set arrival {}
  foreach leaf $leaves {
    lassign $leaf net registers
    lappend arrival [mean_arrival $registers $::env(CLOCK_BALANCE_CORNERS)]
  }
  set latest_leaf [tcl::mathfunc::max {*}$arrival]
  foreach leaf $leaves gap [lmap value $arrival { expr {$latest_leaf - $value} }] {
    set count [expr {int(($gap - $::env(CLOCK_BALANCE_TOLERANCE) / 2.0) / $::env(CLOCK_LEAF_UNIT))}]
    if {$count <= 0} continue
    lassign $leaf net registers
    for {set i 0} {$i < $count} {incr i} {
      set net [delay_registers $net $registers]
    }
    incr leaf_delays $count
  }
}
puts "cts: $leaf_delays delay cells even out the leaf nets under the taps"

# each group's mean register arrival, less the arrival at its driver's input; a partition's
# registers lie its insertion delay behind the pin
set sample $::env(CLOCK_BALANCE_SAMPLE)
dict for {group name} $group_driver {
  set driver [$block findInst $name]
  set input [get_pins $name/A]
  if {[lindex $group 0] eq "pin"} {
    set pins [list "[[lindex $partitions [lindex $group 1] 4] getName]/clk"]
  } else {
    set pins [lmap entry [registers_and_gates [[$driver findITerm Y] getNet]] { lindex $entry 0 }]
  }
  set step [expr {max(1, [llength $pins] / $sample)}]
  foreach corner $corners {
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
      set sum [expr {$sum + [rising_arrival [get_pins [lindex $pins $i]] $corner]}]
      incr count
    }
    set below [expr {$sum / $count - [rising_arrival $input $corner]}]
    if {[lindex $group 0] eq "pin"} {
      set below [expr {$below + $insertion($corner)}]
    }
    dict set offset_below $group $corner $below
  }
}

# a delay buffer ahead of a group's driver
proc delay_before {name} {
  global delay_count delay_cells
  set driver [[ord::get_db_block] findInst $name]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [micron_xy $driver] x y
  set cell [place_cell $::env(CLOCK_DELAY_BUFFER) clock_delay_[incr delay_count] [expr {$x - 0.5}] $y]
  lappend delay_cells $cell
  set late [clock_net clknet_delay_$delay_count]
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $late
  $input connect $late
}

proc group_arrivals {corner} {
  global group_driver offset_below
  set arrivals {}
  dict for {group name} $group_driver {
    dict set arrivals $group [expr {[rising_arrival [get_pins $name/A] $corner] + [dict get $offset_below $group $corner]}]
  }
  return $arrivals
}

# Delay buffers go ahead of each group's driver until its registers meet the latest group within the
# tolerance. Each group's unit starts a little over one buffer's delay, so that no group passes the
# latest, and then follows what its buffers gave.
dict for {group name} $group_driver {
  dict set unit $group $::env(CLOCK_DELAY_UNIT)
}
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
foreach corner $corners {
  set arrivals($corner) [group_arrivals $corner]
  set latest($corner) [tcl::mathfunc::max {*}[dict values $arrivals($corner)]]
  set line [format "cts: before balancing at %s, latest group %.1f ps, others behind by" $corner $latest($corner)]
  dict for {group arrival} $arrivals($corner) {
    append line [format " %s %.1f" [join $group _] [expr {$latest($corner) - $arrival}]]
  }
  puts $line
}

# a group's gap is its mean over the corners named, against targets that stay at the latest groups'
# first arrivals, so that a buffer past them never raises them. The hclk and tck roots meet the core
# tree only in shift. Their delay buffers gain about 1.65 times as much at the slow corner as at the
# fast one, against 1.4 along the core trunk, so one corner alone left the core groups 100 to 119 ps
# behind them at the other; on the mean of both the gap splits into opposite halves.
#
# In shift the core tree runs on test_clk through its leg from the west edge, while the hclk and tck
# roots take test_clk at the west edge, so the roots' targets lie later by the leg's delay less the
# clk port's path to the multiplexer.
unset_case_analysis [get_ports $::env(TEST_CLOCK_PORT)]
create_clock -name test_leg -period 10000 [get_ports $::env(TEST_CLOCK_PORT)]
set_propagated_clock [get_clocks test_leg]
estimate_parasitics -placement
foreach corner [lsort -unique [concat $corners $::env(SHIFT_ROOT_CORNERS)]] {
  set shift_offset($corner) [expr {[rising_arrival [get_pins $::env(CORE_CLOCK_MUX)/$::env(CORE_CLOCK_MUX_TEST_PIN)] $corner] \
    - [rising_arrival [get_pins $::env(CORE_CLOCK_MUX)/$::env(CORE_CLOCK_MUX_FUNCTION_PIN)] $corner]}]
  puts [format "cts: test_clk reaches the core root %.1f ps after clk at the %s corner" $shift_offset($corner) $corner]
}
delete_clock [get_clocks test_leg]
set_case_analysis 0 [get_ports $::env(TEST_CLOCK_PORT)]

proc group_gap {group} {
  global arrivals latest shift_offset
  set root [expr {[lindex $group 0] eq "root"}]
  set corners [expr {$root ? $::env(SHIFT_ROOT_CORNERS) : $::env(CLOCK_BALANCE_CORNERS)}]
  set sum 0.0
  foreach corner $corners {
    set target [expr {$latest($corner) + ($root ? $shift_offset($corner) : 0.0)}]
    set sum [expr {$sum + $target - [dict get $arrivals($corner) $group]}]
  }
  expr {$sum / [llength $corners]}
}
set balance_corners [lsort -unique [concat $::env(CLOCK_BALANCE_CORNERS) $::env(SHIFT_ROOT_CORNERS)]]
for {set round 0} {$round < $::env(CLOCK_DELAY_LIMIT)} {incr round} {
  set added {}
  dict for {group name} $group_driver {
    set gap [group_gap $group]
    if {$gap <= $tolerance} continue
    set count [expr {max(1, int(($gap - $tolerance / 2.0) / [dict get $unit $group]))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_before $name
    }
    dict set added $group [list $count $gap]
  }
  if {![dict size $added]} break
  estimate_parasitics -placement
  foreach corner $balance_corners {
    set arrivals($corner) [group_arrivals $corner]
  }
  dict for {group entry} $added {
    lassign $entry count gap
    set gain [expr {($gap - [group_gap $group]) / $count}]
    dict set unit $group [expr {max(3.0, $gain)}]
  }
  puts [format "cts: balance round %d, %d delay buffers" $round [tcl::mathop::+ {*}[lmap {group entry} $added { lindex $entry 0 }]]]
}

foreach corner $corners {
  set now [group_arrivals $corner]
  set last [tcl::mathfunc::max {*}[dict values $now]]
  set line [format "cts: %s corner, latest group %.1f ps, others behind by" $corner $last]
  dict for {group arrival} $now {
    append line [format " %s %.1f" [join $group _] [expr {$last - $arrival}]]
  }
  puts $line
}
puts "cts: $delay_count delay buffers ($::env(CLOCK_DELAY_BUFFER))"

# trunks and delay cells stay as built
foreach cell [concat $trunk_cells $delay_cells] {
  set_dont_touch [get_cells [$cell getName]]
}

estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner $corners {
  puts [format "cts: top registers' mean arrival at %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# arrival spread under each leaf's taps, and the port registers against the mean
set taps {}
dict for {group name} $group_driver {
  if {[lindex $group 0] eq "pin"} continue
  dict lappend taps [join [list [string map {_gates ""} [lindex $group 0]] {*}[lrange $group 1 end]] _] $name
}
report_tap_spread $taps $corners
report_port_registers clk $::env(CLOCK_PORT_PATTERNS) $corners $::env(CLOCK_PORT_WINDOW)
report_corners cts

# port budgets follow the tree; slews, then setup and hold at both corners
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement
source_hook 4_cts
# sign-off wants a buffer at every port that switches, and the setup repair took one off a scan input
set_dont_touch [get_cells port_buffer*]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
estimate_parasitics -placement
# The kit's SLVT delay cells, which the platform bars with every weak cell, serve hold repair: they
# cost the least setup at the slow corner for each picosecond of fast-corner hold (make hold-delay).
# Buffers of the other flavours are barred while hold is repaired, or the repair takes them instead.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_corners functional

# Shift hold is repaired with the functional mode loaded beside it, as scenes of their own, so that
# the delay cells keep to the functional bound of one core period on the words that cross from clk to
# hclk and tck. A repair with the shift constraints alone broke that bound by up to 650 ps. The
# first named mode takes over the session's corners and drops the constraints read so far.
set_mode func
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]]
read_sdc $::env(SHIFT_SDC_FILE)

# The link ports keep the same budgets in shift as in the functional mode, whose repair weighs their
# hold against setup. Repaired again here, they took delay cells at the controller outputs that left
# the functional mode 16 ps and 17 ns in total further behind at the first global route, so the shift
# repair leaves them to that one and takes the scan paths and the crossing words alone.
set link_ports [get_ports $::env(CLOCK_PORT_PATTERNS)]
set_false_path -hold -from [get_ports $link_ports -filter "direction == input"]
set_false_path -hold -to [get_ports $link_ports -filter "direction == output"]

# The hclk and tck roots meet the core tree only in shift, and routing moved them against it by up to
# 72 ps from the estimates here (run 026), so the words between the roots and the core keep that much
# more hold in hand in this repair.
set root_cells {}
dict for {group name} $group_driver {
  if {[lindex $group 0] ne "root"} continue
  foreach entry [registers_and_gates [[[$block findInst $name] findITerm Y] getNet]] {
    set pin [lindex $entry 0]
    lappend root_cells [string map {[ \[ ] \]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  }
}
set root_cells [get_cells $root_cells]
set_min_delay $::env(SHIFT_CROSSING_HOLD_MARGIN) -to $root_cells
set_min_delay $::env(SHIFT_CROSSING_HOLD_MARGIN) -from $root_cells
puts "cts: [llength $root_cells] hclk and tck registers keep $::env(SHIFT_CROSSING_HOLD_MARGIN) ps of hold in hand in shift"
set_mode func
estimate_parasitics -placement
report_scenes shift_before {slow fast shift_slow shift_fast}

# The repair may not take the setup slack that global routing will need: without a margin, its cells
# left the functional mode 45 ps further behind at the first global route.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SHIFT_HOLD_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_scenes shift_repaired {slow fast shift_slow shift_fast}
unset_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
source $::env(FLOW_DIR)/port_buffers.tcl
restore_port_buffers $::env(PORT_BUFFER_CELL)

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 4_cts

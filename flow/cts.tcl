source $::env(FLOW_DIR)/load.tcl
# the tree and setup repair go by the functional mode, in which sign-off holds scan_en by case analysis
load_corners 3_place $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# the platform's clock wire estimate is M1's; the tree runs on M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# root gate beside the clock pin
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
lassign [$clock_port getFirstPinLocation] placed pin_x pin_y
set root_gate [$block findInst $::env(ROOT_GATE)]
if {$root_gate eq "NULL"} {
  error "no root gate $::env(ROOT_GATE)"
}
# the enable may come through the buffer tree that placement repair builds on scan_en
set net [[$root_gate findITerm SE] getNet]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
while {$net ne $scan_enable} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "root gate test enable is not on $::env(SCAN_ENABLE_PORT)"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
lassign [core_box] core_lx core_ly core_ux core_uy
set gate_y [expr {max($pin_y, round($core_ly * $dbu) + 270)}]
# the gate drives the leg to the centre, and later legalizing must not pull it off the pin
$root_gate swapMaster [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y == $gate_y} break
}
set site_width [[$row getSite] getWidth]
set gate_x [expr {$row_x + round(($pin_x - [[$root_gate getMaster] getWidth] / 2.0 - $row_x) / $site_width) * $site_width}]
$root_gate setOrient [$row getOrient]
$root_gate setLocation $gate_x $gate_y
$root_gate setPlacementStatus FIRM
puts "cts: root gate [$root_gate getName] at [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]"

# macro clock pins wait outside the tree and hang on it afterwards, each with a leaf buffer of its own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "clk"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held out of the tree"

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation {*}[clear_of_macros [expr {round($x)}] [expr {round($y)}]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_driver {master name from_net x y} {
  set inst [place_cell $master $name $x $y]
  [$inst findITerm A] connect $from_net
  set net [odb::dbNet_create [ord::get_db_block] clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# sinks of the root gate: inferred clock gates, registers and lockup latches
set root_net [[$root_gate findITerm GCLK] getNet]
set gates {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_sinks [list {*}[$inst getLocation] $iterm]
    $iterm disconnect
  }
}

proc item_span {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# halves until each group has at most size items within span
proc compact_groups {items size span} {
  if {[llength $items] <= $size && ([llength $items] == 1 || [item_span $items] <= $span)} {
    return [list $items]
  }
  set groups {}
  foreach part [bisect_groups $items 2] {
    lappend groups {*}[compact_groups $part $size $span]
  }
  return $groups
}

# Synthesis gives each clock gate about six registers, because its gate cell is weak, and placement
# leaves the gate wherever its enable logic pulled it. The leaves would then drive over 2,600 gate
# pins of 2.2 fF, and a gate's registers may lie 100 um apart. The registers of one enable are
# regrouped by place into compact groups, each behind a stronger copy of the gate at its middle.
set group_size $::env(CLOCK_GATE_GROUP_SIZE)
set group_span [expr {$::env(CLOCK_GATE_GROUP_SPAN) * $dbu}]
set by_enable {}
foreach gate $gates {
  dict lappend by_enable [list [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet]] $gate
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_CELL)]
set gate_sinks {}
set copies 0
set removed 0
dict for {key old_gates} $by_enable {
  lassign $key enable test_enable
  # the scan enable tree is kept from repair, and its nets take the gates' test enables
  set kept [$test_enable isDoNotTouch]
  $test_enable setDoNotTouch 0
  set loads {}
  foreach gate $old_gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [list {*}[[$load getInst] getLocation] $load]
        $load disconnect
      }
    }
  }
  set index 0
  foreach group [compact_groups $loads $group_size $group_span] {
    if {$index < [llength $old_gates]} {
      set gate [lindex $old_gates $index]
      $gate swapMaster $gate_master
    } else {
      set gate [odb::dbInst_create $block $gate_master [[lindex $old_gates 0] getName]_copy_[incr copies]]
      [$gate findITerm CLK] connect $root_net
      [$gate findITerm ENA] connect $enable
      [$gate findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block [$gate getName]_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
    }
    incr index
    set net [[$gate findITerm GCLK] getNet]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lassign [clear_of_macros {*}[lmap value [centroid $group] { expr {round($value)} }]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    lappend gate_sinks [list $x $y $clock_pin]
  }
  foreach gate [lrange $old_gates $index end] {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr removed
  }
  $test_enable setDoNotTouch $kept
}
puts "cts: [llength $gates] inferred clock gates on [dict size $by_enable] enables regrouped into [llength $gate_sinks] ($copies copies, $removed removed)"

# free registers get a buffer for each group of the same size, so that both kinds lie behind one
# cell below the leaves
set sinks $gate_sinks
set index 0
foreach group [compact_groups $free_sinks $group_size $group_span] {
  lassign [centroid $group] x y
  set inst [place_cell $::env(CLOCK_GROUP_CELL) clock_group_[incr index] $x $y]
  set net [odb::dbNet_create $block clknet_clock_group_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach item $group {
    [lindex $item 2] connect $net
  }
  lappend sinks [list {*}[$inst getLocation] [$inst findITerm A]]
}
puts "cts: $index groups of [llength $free_sinks] free registers"

# The tree is built here and not by the tree builder, which rooted it anew at the partition's middle,
# went down and back up the core and took eight levels. The root gate drives a repeated leg up to the
# core's centre. Each level splits its node's sinks into columns and rows of equal count, and every
# part gets a driver of its own at the node, so that each driver carries one branch. At the last
# level's nodes, tap drivers each feed a few leaves of equal load.
set tree_cells [list {*}[lrepeat $::env(CLOCK_LEG_REPEATERS) $::env(CLOCK_LEG_CELL)] {*}$::env(CLOCK_TRUNK_CELLS) $::env(CLOCK_TAP_CELL) $::env(CLOCK_LEAF_CELL)]
if {[llength $::env(CLOCK_TRUNK_CELLS)] != [llength $::env(CLOCK_TREE_SPLITS)]} {
  error "a trunk cell is needed for each level of $::env(CLOCK_TREE_SPLITS)"
}
if {[llength [lsearch -all -regexp $tree_cells {^(INV|CKINV)}]] % 2} {
  error "the clock tree's cells ($tree_cells) invert the clock"
}

# a node's sinks in columns of equal count, each cut into rows of equal count
proc split_sinks {items columns rows} {
  set parts {}
  set by_x [lsort -integer -index 0 $items]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {[llength $by_x] * $column / $columns}]
    set last [expr {[llength $by_x] * ($column + 1) / $columns - 1}]
    set by_y [lsort -integer -index 1 [lrange $by_x $first $last]]
    for {set row 0} {$row < $rows} {incr row} {
      set part [lrange $by_y [expr {[llength $by_y] * $row / $rows}] [expr {[llength $by_y] * ($row + 1) / $rows - 1}]]
      if {[llength $part]} {
        lappend parts $part
      }
    }
  }
  return $parts
}

lassign [core_box] core_lx core_ly core_ux core_uy
set centre_x [expr {($core_lx + $core_ux) / 2.0 * $dbu}]
set centre_y [expr {($core_ly + $core_uy) / 2.0 * $dbu}]
set trunk_nets [list [$root_net getName]]

# repeaters evenly along the leg
set leg_net $root_net
set repeaters $::env(CLOCK_LEG_REPEATERS)
for {set index 1} {$index <= $repeaters} {incr index} {
  set y [expr {$gate_y + ($centre_y - $gate_y) * $index / ($repeaters + 1.0)}]
  set leg_net [clock_driver $::env(CLOCK_LEG_CELL) clock_leg_$index $leg_net $centre_x $y]
  lappend trunk_nets [$leg_net getName]
}
set nodes [list [list $sinks $leg_net $centre_x $centre_y]]
set level 0
foreach split $::env(CLOCK_TREE_SPLITS) cell $::env(CLOCK_TRUNK_CELLS) {
  incr level
  lassign [split [string tolower $split] x] columns rows
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node members net x y
    foreach part [split_sinks $members $columns $rows] {
      lassign [centroid $part] part_x part_y
      set driver_x [expr {$x + ($part_x - $x) * $::env(CLOCK_DRIVER_SPREAD)}]
      set driver_y [expr {$y + ($part_y - $y) * $::env(CLOCK_DRIVER_SPREAD)}]
      set part_net [clock_driver $cell clock_trunk_${level}_[incr index] $net $driver_x $driver_y]
      lappend trunk_nets [$part_net getName]
      lappend next [list $part $part_net $part_x $part_y]
    }
  }
  set nodes $next
}

set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set tap_index 0
set leaf_index 0
foreach node $nodes {
  lassign $node members net x y
  set leaves {}
  foreach group [compact_groups $members $::env(CLOCK_LEAF_SIZE) $leaf_span] {
    lappend leaves [list {*}[lmap value [centroid $group] { expr {round($value)} }] $group]
  }
  set tap_count [expr {int(ceil([llength $leaves] / double($::env(CLOCK_TAP_FANOUT))))}]
  foreach tap_leaves [bisect_groups $leaves $tap_count] {
    set tap_net [clock_driver $::env(CLOCK_TAP_CELL) clock_tap_[incr tap_index] $net {*}[centroid $tap_leaves]]
    foreach leaf $tap_leaves {
      lassign $leaf leaf_x leaf_y group
      set leaf_net [clock_driver $::env(CLOCK_LEAF_CELL) clock_leaf_[incr leaf_index] $tap_net $leaf_x $leaf_y]
      foreach item $group {
        [lindex $item 2] connect $leaf_net
      }
    }
  }
}
puts "cts: leg of $repeaters repeaters to the centre, [llength $nodes] tap nodes with $tap_index taps, $leaf_index leaves"
detailed_placement

# The trunk is double-spaced at default width. Sign-off's extraction reads wires of a wider rule at
# default width, so a wide trunk would be timed 20 to 30 ps later there than in the flow and in the
# partition's views.
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

clock_tree_synthesis -keep_tree -apply_ndr none

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement

# midway between early and late arrival of the rising clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

set corners {slow fast}
foreach corner $corners {
  set mean_arrival($corner) [mean_clock_arrival $::env(CLOCK_PORT) $corner]
}

# nets below a clock net through tree buffers alone, with a register among their loads; clock gates
# end the walk, since their branches stop with the enable
proc register_leaves {net} {
  set leaves {}
  set register ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CLKBUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend leaves {*}[register_leaves [$output getNet]]
        }
      }
    } elseif {$register eq "" && [regexp {^(DFF|SDF)} $master]} {
      set register $iterm
    }
  }
  if {$register ne ""} {
    lappend leaves [list $net [[$net getFirstOutput] getInst]]
  }
  return $leaves
}

proc macro_clock_offset {pin corners} {
  set offset 0.0
  foreach corner $corners {
    set offset [expr {max($offset, abs([clock_arrival $pin $corner] - $::mean_arrival($corner)))}]
  }
  return $offset
}

# M5 supply straps, by the rows they cross
proc supply_straps {layer_name} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "POWER"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend straps [list [$box xCenter] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}
set straps {}
if {[info exists ::env(MACRO_CLOCK_STRAP_LAYER)] && $::env(MACRO_CLOCK_STRAP_LAYER) ne ""} {
  set straps [supply_straps $::env(MACRO_CLOCK_STRAP_LAYER)]
}

# a macro's clock pin loads a leaf like a dozen registers, so each macro gets a leaf buffer of its
# own beside the pin, fed from the net above a nearby register leaf; the feed and size whose
# arrival comes closest to the registers' mean at both corners are kept
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]
foreach entry $macro_clocks {
  lassign $entry iterm net
  set macro [$iterm getInst]
  set name [$macro getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set gap [expr {round(2.5 * $dbu)}]
  set sides [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}]]
  if {[lindex $sides 0] <= [lindex $sides 1]} {
    set buffer_x [expr {[$box xMin] - $gap - round(1.0 * $dbu)}]
    set toward -1
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
    set toward 1
  }

  # The buffer would stand at the end of rows that the grid feeds from one side only, and its
  # current there set the partition's worst static drop. It moves onto the first supply strap
  # toward the logic, whose via stack then feeds it directly.
  set strap_x ""
  foreach strap $straps {
    lassign $strap x y_min y_max
    if {$pin_y < $y_min || $pin_y > $y_max || ($x - $buffer_x) * $toward < 0} continue
    if {$strap_x eq "" || abs($x - $buffer_x) < abs($strap_x - $buffer_x)} {
      set strap_x $x
    }
  }
  if {$strap_x ne ""} {
    set buffer_x [expr {$strap_x - round(0.5 * $dbu)}]
  }

  # leaves within reach, or the four nearest where the tree left none that close
  set candidates {}
  foreach leaf [register_leaves $net] {
    lassign $leaf leaf_net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend candidates [list $distance [[$input getNet] getName]]
      }
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set feeds {}
  foreach candidate $candidates {
    lassign $candidate distance feed
    if {$distance > $reach && [dict size $feeds] >= 4} break
    if {![dict exists $feeds $feed]} {
      dict set feeds $feed $distance
    }
  }
  if {![dict size $feeds]} {
    error "no register leaf on the clock of $name"
  }

  set buffer_name [string map {. _} $name]_clock
  set best ""
  set best_offset 1e30
  foreach feed [dict keys $feeds] {
    foreach cell $::env(CTS_BUFFERS) {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $buffer_name]
      $buffer setLocation $buffer_x $pin_y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block clknet_$buffer_name]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $feed]
      [$buffer findITerm Y] connect $leaf_net
      $iterm connect $leaf_net
      estimate_parasitics -placement
      set offset [macro_clock_offset [get_pins $name/clk] $corners]
      if {$offset < $best_offset} {
        set best [list $feed $cell]
        set best_offset $offset
      }
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
    }
  }

  lassign $best feed cell
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $buffer_name]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_$buffer_name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed]
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  puts "cts: $name clock by $cell from $feed, [format %.1f [expr {[dict get $feeds $feed] / double($dbu)}]] um away"
}

estimate_parasitics -placement
foreach entry $macro_clocks {
  set name [[[lindex $entry 0] getInst] getName]
  set line "cts: $name clock against the registers' mean:"
  foreach corner $corners {
    append line [format " %s %+.1f ps" $corner [expr {[clock_arrival [get_pins $name/clk] $corner] - $mean_arrival($corner)}]]
  }
  puts $line
}

report_clock_skew
report_clock_latency
report_corners cts
report_clock_arrivals $::env(CLOCK_PORT) $corners

# scan enable tree and slews, then setup and hold at both corners
source_hook 4_cts
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners functional

# shift hold: scan_in to SI through the chains, at the fast corner above all
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners shift
report_clock_arrivals $::env(CLOCK_PORT) $corners

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 4_cts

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
if {$::env(ROOT_GATE) ne ""} {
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
  $root_gate setLocation $pin_x $gate_y
  $root_gate setPlacementStatus PLACED
  puts "cts: root gate [$root_gate getName] at [expr {$pin_x / double($dbu)}] [expr {$gate_y / double($dbu)}]"
}

# the tree builder puts macros on a tree of their own, so their clock pins wait outside it
# and hang on the register tree afterwards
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

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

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
    if {[regexp {^(BUF|CLKBUF)} $master]} {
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

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 4_cts

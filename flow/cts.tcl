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
  if {[[$root_gate findITerm SE] getNet] ne [$block findNet $::env(SCAN_ENABLE_PORT)]} {
    error "root gate test enable is not on $::env(SCAN_ENABLE_PORT)"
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

# each macro takes the nearest leaf buffer of its own clock net's tree
proc tree_leaves {net} {
  set leaves {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach buffer $drivers {
    set out [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set below [tree_leaves $out]
    set sinks 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $out
    }
    lappend leaves {*}$below
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry iterm net
  set leaves [tree_leaves $net]
  if {$leaves eq ""} {
    set leaves [list $net]
  }
  lassign [$iterm getAvgXY] found macro_x macro_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC_FILE)
estimate_parasitics -placement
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

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
# a later round names its own stage and the one it starts from
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set ::clock_tree_built 1
# Repairs go by the functional mode. Its crossing bounds of one core period then stay in force, which a
# hold repair with the shift constraints alone would break (delay cells on words from clk to hclk and tck).
load_corners $eco_from $::env(PLACE_SDC_FILE)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# parasitics of the routed layout; the kit's rules hold one corner, which both corners read
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
}

proc report_eco {label} {
  report_corners $label
  report_tns -min
  puts "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold violations"
  puts "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    and [sta::max_fanout_violation_count] fanout violations"
}

extract_routed ${eco_stage}_before
report_eco before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# fill goes out, and comes back once the new cells are placed
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells removed"

# master, place and connections of every instance, to find what the repairs touch
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [instance_state]

global_route -start_incremental

# Port registers against the clock's mean, on the routed layout. Routing put channel 1's south slices 31 ps
# later at the slow corner than the tree stage had estimated (run 028), past sign-off's window of 5% of the
# period, so each group of them is moved back into a narrower window by its delay buffers.
source $::env(FLOW_DIR)/mce_top_clock_rebalance.tcl
set port_groups [port_groups]
report_port_groups port_groups_before $port_groups {slow fast}
set delay_count 0
set unit {}
set sample [lindex [find_insts clock_delay_*] 0]
foreach corner {slow fast} {
  dict set unit $corner [cell_delay $sample $corner]
}
# each move shifts the mean too, so the groups are judged again until none moves
for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
  set moved 0
  dict for {name pins} $port_groups {
    set count [rebalance_group $name $pins {slow fast} $::env(ECO_CLOCK_WINDOW) $unit]
    if {$count} {
      puts "eco: pass $pass, $name [expr {$count > 0 ? "takes" : "gives up"}] [expr {abs($count)}] delay buffers"
      incr moved
    }
  }
  puts "eco: pass $pass moved $moved clock groups toward the mean"
  if {!$moved} break
}
report_port_groups port_groups_moved $port_groups {slow fast}

# On a long wire sign-off reads the slew at the far load up to half as high again as this session
# (364 against 240 ps on a scan input 200 um from its first buffer), and the session's repairs leave
# it. An input port's net that reaches that far gets a buffer halfway to its farthest load.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lassign [$bterm getFirstPinLocation] placed x y
  set reach 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance > $reach} {
      set reach $distance
      set middle [list [expr {($x + [$box xCenter]) / 2.0 / $dbu}] [expr {($y + [$box yCenter]) / 2.0 / $dbu}]]
    }
  }
  if {$reach <= $::env(ECO_PORT_REACH) * $dbu} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) -location $middle \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "eco: $port_buffers long input port nets buffered halfway"

# slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_eco repair_design

# Hold at both corners. A delay cell costs about twice at the slow corner what it gains at the fast
# one, so where the clock tree has opened a wide skew the hold repair also takes setup slack that
# is not there. Buffers that this stage added on a path that now misses setup are taken out again.
proc new_buffers_on_late_paths {before} {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} continue
      set name [get_full_name $inst]
      if {![dict exists $before $name] && [get_property $cell is_buffer]} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

proc remove_late_buffers {before label} {
  for {set round 1} {$round <= 3} {incr round} {
    set names [new_buffers_on_late_paths $before]
    if {![llength $names]} break
    puts "$label: round $round takes out [llength $names] new buffers on paths that miss setup"
    remove_buffers {*}[get_cells $names]
  }
  report_eco $label
}

# Ends whose setup slack at the slow corner can't pay for the delay that their hold needs are left
# to the clock tree: a repair there only moves the miss from hold to setup. They are kept out of the
# repair by a false path on their hold checks, which is taken back after it.
set hold_slack {}
set ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    dict set hold_slack $name $corner [get_property $path slack]
    dict set ends $name $end
  }
}
set out_of_reach {}
if {[dict size $ends]} {
  set setup_slack {}
  foreach path [find_timing_paths -path_delay max -scenes slow -to [dict values $ends] \
    -group_path_count 1000000 -endpoint_path_count 1] {
    dict set setup_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  dict for {name slacks} $hold_slack {
    if {![dict exists $setup_slack $name]} continue
    set cost 0.0
    dict for {corner slack} $slacks {
      set need [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
      if {$corner eq "fast"} {
        set need [expr {$need * $::env(ECO_HOLD_DELAY_RATIO)}]
      }
      set cost [expr {max($cost, $need)}]
    }
    if {$cost > [dict get $setup_slack $name] - $::env(ECO_SETUP_MARGIN)} {
      lappend out_of_reach [dict get $ends $name]
    }
  }
}
puts "eco: [llength $out_of_reach] of [dict size $ends] ends under the hold margin are out of reach of a data path repair"
if {[llength $out_of_reach]} {
  set_false_path -hold -to $out_of_reach
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count -hold_missed_only -skip_cell_moves -skip_placing_again
if {[llength $out_of_reach]} {
  unset_path_exceptions -hold -to $out_of_reach
}
report_eco repair_hold
remove_late_buffers $before repair_hold_kept

# setup where it can, by sizing and buffering in place
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_cell_moves -skip_placing_again
report_eco repair_setup
remove_late_buffers $before repair_setup_kept

# The hold repairs' delay cells are all SLVT, which took the share of SLVT cells past 32% (run 028). In the
# last round, logic cells of that flavour with ample setup slack at the slow corner are listed here and
# take the LVT master once routed; the masters share one footprint and pins, and the change slows them.
set vt_swaps {}
if {[info exists ::env(ECO_VT_SWAP)] && $::env(ECO_VT_SWAP)} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_SL$} $master _L target] || [$inst isDoNotTouch] || [[ord::get_db] findMaster $target] eq "NULL"} continue
    set outputs 0
    set spare 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set spare 0
      }
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if {[sta::is_clock $pin] || ($slack ne "INF" && $slack < $::env(ECO_VT_SWAP_SLACK))} {
        set spare 0
      }
    }
    if {$outputs && $spare} {
      lappend vt_swaps [$inst getName] $target
    }
  }
  puts "eco: [expr {[llength $vt_swaps] / 2}] SLVT cells with $::env(ECO_VT_SWAP_SLACK) ps of setup slack or more take LVT once routed"
}

# In capture the AHB-Lite and TAP registers run on test_clk, whose mean lies between the hclk tree at the
# AHB-Lite port and the tck tree in the west column, about 100 ps apart at the fast corner, so the register
# nearest it can stand in either; read data missed output hold at that corner by up to 3.6 ps (run 028).
# Those outputs get delay cells in capture, where their setup has a quarter of the 10 ns period. The
# flat timing of the top with its partitions took its reference 11.6 ps later than this session, and read
# hrdata[1] 15.8 ps worse (run 031), so the repair keeps a margin.
unset_case_analysis [get_ports {test_mode scan_en test_clk}]
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $::env(CAPTURE_SDC_FILE)
set test_clock_outputs [get_ports $::env(ECO_TEST_CLOCK_OUTPUTS)]
report_eco capture_before
set delayed 0
for {set round 1} {$round <= $::env(ECO_OUTPUT_HOLD_CELLS)} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes fast -to $test_clock_outputs -slack_max $::env(ECO_OUTPUT_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path endpoint]]
  }
  if {![llength $short]} break
  unset_dont_use [get_lib_cells */$::env(ECO_OUTPUT_HOLD_CELL)]
  foreach port $short {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $::env(ECO_OUTPUT_HOLD_CELL) \
      -buffer_name output_hold -net_name output_hold
    incr delayed
  }
  set_dont_use [get_lib_cells */$::env(ECO_OUTPUT_HOLD_CELL)]
}
puts "eco: $delayed delay cells at the outputs on test_clk in capture"
report_eco capture_repaired

# Shift gets slews only. Its timing is otherwise only reported, after the functional repairs, and
# its scan chain nets are constants in the functional mode, so their slews show only here. The
# capture case analysis comes off first, since a later read of constraints adds to it.
unset_case_analysis [get_ports {test_mode scan_en hclk tck}]
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $::env(SHIFT_SDC_FILE)
report_eco shift_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every mode holds scan_en and test_mode by case analysis, which hides their nets' slews from the repair,
# though sign-off still judges them: one buffer that drove 147 scan-enable pins of a register station read
# 358 ps there and under the limit here, and a test_mode buffer 117 um from its driver 332 ps (run 028).
# Nets with many scan-enable loads are split into groups first.
unset_case_analysis [get_ports {scan_en test_mode}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] "[[$iterm getInst] getName]/SE"]
    }
  }
  if {[llength $loads] <= 2 * $::env(ECO_SCAN_ENABLE_LOADS)} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $::env(ECO_SCAN_ENABLE_LOADS)} {
    set group [lrange $loads $first [expr {$first + $::env(ECO_SCAN_ENABLE_LOADS) - 1}]]
    insert_buffer -load_pins [get_pins [lmap load $group { lindex $load 1 }]] -buffer_cell $::env(ECO_PORT_BUFFER) \
      -buffer_name scan_enable_split -net_name scan_enable_split
    incr split
  }
}
puts "eco: $split buffers split the nets with many scan-enable loads"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 1 [get_ports {scan_en test_mode}]
report_eco shift_repaired

# Hold in shift, where the scan flops' functional inputs are false paths and only the chains and the
# scan ports are timed, none of which the functional repair sees; routing left scan inputs up to 19 ps short.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count -hold_missed_only -skip_cell_moves -skip_placing_again
report_eco shift_hold

# the post-route setup repair took the input buffer of haddr[8] off in run 026
source $::env(FLOW_DIR)/port_buffers.tcl
restore_port_buffers $::env(ECO_PORT_BUFFER)

# span of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
    / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Sign-off's extraction keeps fewer nodes on a long route and reads the slew at its far end up to 1.6
# times as high as this session: 347 against 290 ps behind the BUFx2 buffer of scan_in[127], routed over
# 163 um (run 029). In the last round a port buffer of the weakest sizes whose net spans that far takes
# the stronger one. Done in the first round, this and the wide nets below gave the second round 9,636
# changes against 412 and moved the south slices 10 ps further from the mean at the fast corner (run 030).
set last_round [expr {[info exists ::env(ECO_WIDE_NETS)] && $::env(ECO_WIDE_NETS)}]
set resized 0
foreach inst [expr {$last_round ? [find_insts port_buffer*] : {}}] {
  if {[[$inst getMaster] getName] ni $::env(ECO_WEAK_PORT_BUFFERS)} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [net_span $net] <= $::env(ECO_PORT_BUFFER_REACH)} continue
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  $inst setDoNotTouch 1
  incr resized
}
puts "eco: $resized port buffers on nets over $::env(ECO_PORT_BUFFER_REACH) um take $::env(ECO_PORT_BUFFER)"

# new and changed cells are placed legally around the others, which stay where they stand
set repaired [instance_state]
set locked {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moving
  }
}
puts "eco: $moving new or changed instances placed, [llength $locked] held"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed or moved is routed again
set nets {}
dict for {name state} [instance_state] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $nets] nets touched, $destroyed of them still had wires"

# A net between the strips spans about 295 um with no row between its ends, so it cannot be buffered, and
# sign-off read 457 ps at the far end of one behind a BUFx12f (run 029). In the last round such nets take
# double width and spacing, which halves their resistance, and are routed again.
if {$last_round && [$block findNonDefaultRule long_net] eq "NULL"} {
  create_ndr -name long_net -width *2 -spacing *2
}
set widened 0
foreach net [expr {$last_round ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[net_span $net] < $::env(ECO_WIDE_NET_SPAN)} continue
  assign_ndr -ndr long_net -net [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr widened
}
puts "eco: $widened nets over $::env(ECO_WIDE_NET_SPAN) um take double width and spacing"

# The clock's unbuffered leg to the north strip shares its channel with such nets; one routed beside it
# raised its coupling from 3.4 to 12.2 fF and its delay at the fast corner by 17 ps (run 030). In the
# last round the leg keeps triple spacing from its neighbours and is routed again.
if {$last_round} {
  if {[$block findNonDefaultRule clock_leg] eq "NULL"} {
    create_ndr -name clock_leg -spacing *3
  }
  set leg [[[$block findInst $::env(ECO_CLOCK_LEG)] findITerm Y] getNet]
  assign_ndr -ndr clock_leg -net [$leg getName]
  if {[$leg getWire] ne "NULL"} {
    odb::dbWire_destroy [$leg getWire]
  }
  puts "eco: [$leg getName] keeps triple spacing"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_stage}_congestion.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

source_hook $eco_stage
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_stage}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0 && [info exists ::env(DETAIL_ROUTE_TIME_LIMIT)] && $::env(DETAIL_ROUTE_TIME_LIMIT) ne ""} {
  puts "eco: $violations violations after the first call"
  source_hook ${eco_stage}_retry
  set violations [detailed_route_num_drvs]
}
puts "eco: $violations violations left by the router"
puts "eco: [check_antennas -report_file $::env(REPORTS_DIR)/${eco_stage}_antennas.rpt] antenna violations"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted unrouted nets"

set swapped 0
foreach {name target} $vt_swaps {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr swapped
  }
}
puts "eco: $swapped cells swapped from SLVT to LVT"


extract_routed ${eco_stage}_after
report_port_groups port_groups_after [port_groups] {slow fast}
# Rerouting in the last round can still leave a long route behind a weak driver, after the last slew
# repair: sign-off read 338.8 ps at the end of a 193 um route behind an RVT BUFx5 (run 030). Once routed,
# a driver whose loads see more than the set slew here, and whose own hold slack can spare it, takes the
# SLVT master of the same footprint, which needs no new route.
if {$last_round} {
  set faster 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {![regsub {_(R|L)$} [[$driver getMaster] getName] _SL target] || [[ord::get_db] findMaster $target] eq "NULL"} continue
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$load ne "INF" && $load > $slew} {
        set slew $load
      }
    }
    if {$slew <= $::env(ECO_FAST_DRIVER_SLEW)} continue
    set hold [get_property [get_pins "[$driver getName]/[[$output getMTerm] getName]"] slack_min]
    if {$hold ne "INF" && $hold < $::env(ECO_HOLD_MARGIN)} continue
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster $target]
    $driver setDoNotTouch $held
    incr faster
  }
  puts "eco: $faster drivers of loads over $::env(ECO_FAST_DRIVER_SLEW) ps take the SLVT master"
  extract_routed ${eco_stage}_faster
}

# the shift constraints are still loaded; the functional figures come from the final stage's timing
report_eco shift_after
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $eco_stage
if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations violations left by the router, $unrouted unrouted nets"
}

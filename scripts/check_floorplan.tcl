set results {}

proc item {name passed text} {
  global results
  lappend results [list $name $passed]
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is not in the environment"
  }
  return [string trim $::env($name)]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_pass_cell {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_latch {master} {
  return [regexp {^(DLL|DHL)} [$master getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the clock that a register sees: its clock net traced back through buffers, inverters and clock
# gates to a multiplexer, a port or a partition, which names the branch of the tree
proc clock_branch {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "no clock"
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 100} {incr step} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "net [$net getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      return [branch_name $source]
    }
    set input [$source findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [branch_name $source]
    }
    set net [$input getNet]
  }
  return "net [$net getName]"
}

# repair may clone a clock multiplexer in another size; a clone reads the same nets through buffers, so it
# names the same branch
proc branch_name {inst} {
  global branch_names
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]=[net_root [$iterm getNet]]
    }
  }
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} function
  set key "$function [lsort $inputs]"
  if {![info exists branch_names($key)] || [string match clone_* $branch_names($key)]} {
    set branch_names($key) [$inst getName]
  }
  return $branch_names($key)
}

# a net traced back through buffers and inverters, with the inversions on the way
proc net_root {net} {
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![is_pass_cell [$source getMaster]]} break
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    if {[regexp {^(INV|CKINV)} [[$source getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return "[expr {$inversions % 2 ? "!" : ""}][$net getName]"
}

# a cell's Liberty function as a Tcl expression over the array p, read once for each cell and pin
proc cell_function {master pin} {
  global functions
  set key "$master/$pin"
  if {[info exists functions($key)]} {
    return $functions($key)
  }
  load_libraries
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell $master"
  }
  set text ""
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port bus_name] eq $pin} {
      set text [$port function]
    }
  }
  if {$text eq ""} {
    error "no function for $master/$pin"
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$p(&)} text
  set functions($key) [string map {* " && " + " || " ! " !" ^ " ^ "} $text]
  return $functions($key)
}

proc load_libraries {} {
  global libraries_loaded
  if {[info exists libraries_loaded]} return
  if {![info exists ::env(LIB_FILES)] || [string trim $::env(LIB_FILES)] eq ""} {
    error "LIB_FILES is not set, and a muxed flop needs the cells' functions"
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set libraries_loaded 1
}

# the nets on which a net depends with scan enable high: its cone of logic, up to eight logic cells deep
# with buffers and inverters not counted (hold repair strings delay cells ahead of D), evaluated with each
# leaf flipped under random values of the others; none where scan enable is not in it
proc scan_leg {net enable_nets} {
  set drivers {}
  set leaves {}
  set muxed 0
  set waiting [list $net 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current depth]
    if {[dict exists $enable_nets $current]} {
      set muxed 1
      continue
    }
    if {[dict exists $drivers $current] || [dict exists $leaves $current]} continue
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst eq "NULL" || $depth >= 8 || [dict size $drivers] >= 400 || [is_flop [$inst getMaster]] ||
        [is_latch [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      dict set leaves $current 1
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        lappend waiting [$iterm getNet] [expr {$depth + ![is_pass_cell [$inst getMaster]]}]
      }
    }
    dict set drivers $current [list [[$inst getMaster] getName] [[$driver getMTerm] getName] $inputs]
  }
  if {!$muxed} {
    return {}
  }
  set found {}
  foreach leaf [dict keys $leaves] {
    for {set trial 0} {$trial < 24} {incr trial} {
      set values $enable_nets
      foreach other [dict keys $leaves] {
        dict set values $other [expr {int(rand() * 2)}]
      }
      dict set values $leaf 0
      set low [net_value $net $drivers values]
      set values [dict merge $values [dict create $leaf 1]]
      foreach key [dict keys $drivers] {
        dict unset values $key
      }
      if {[net_value $net $drivers values] != $low} {
        lappend found $leaf
        break
      }
    }
  }
  return $found
}

proc net_value {net drivers values_name} {
  upvar $values_name values
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  lassign [dict get $drivers $net] master output inputs
  foreach {pin input} $inputs {
    set p($pin) [net_value $input $drivers values]
  }
  set value [expr "([cell_function $master $output]) ? 1 : 0"]
  dict set values $net $value
  return $value
}

# targets of each level
set design [setting DESIGN]
switch $design {
  mce_channel {
    set target_utilization 56.0
    set top_layer M6
    set top_supply_layer M6
    set pin_sides {fab_* north * south}
    set chain_end_latch 1
  }
  mce_top {
    set target_utilization {}
    set top_layer M7
    set top_supply_layer M9
    set pin_sides {fab_* north pc_* south clk south * west}
    set clock_channel 3
    set chain_end_latch 0
  }
  default {
    error "no targets for design $design"
  }
}
# utilization is held to 56 percent within 3 points, the margin that the first placement resizes the outline by
set utilization_tolerance 3.0
set channel_limit 12.0
set flush_tolerance 0.3
set chain_limit 800
set chain_spread_pct 5.0
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

if {[catch {
  set def_file [setting CHECK_DEF]
  if {![file readable $def_file]} {
    error "cannot read $def_file"
  }
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [string trim [expr {[info exists env(ADDITIONAL_LEFS)] ? $env(ADDITIONAL_LEFS) : ""}]]] {
    read_lef $lef
  }
  read_def $def_file

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $def_file"
  }
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  puts [format "floorplan: %s, die %s, core %s" $design [box_text $die] [box_text $core]]

  set memories {}
  set partitions {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "mce_channel"} {
        lappend partitions $inst
      } else {
        lappend memories $inst
      }
    } elseif {[$master isCore]} {
      lappend cells $inst
    }
  }

  # utilization: cells, taps and macros over the core
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILL|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {$target_utilization eq ""} {
    puts [format "note utilization: %.1f%% of a %.0f um2 core; the top has no utilization target" $utilization $core_area]
  } elseif {[info exists ::env(UTILIZATION_JUDGED)] && $::env(UTILIZATION_JUDGED) == 0} {
    puts [format "note utilization: %.1f%% (%.0f of %.0f um2) after routing; the target is judged on the placed layout" \
      $utilization $used $core_area]
  } else {
    item utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.1f points" $utilization $used $core_area $target_utilization $utilization_tolerance]
  }

  # channels between partitions
  if {$design eq "mce_top"} {
    set boxes [lsort -integer -index 0 [lmap inst $partitions { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName] }]]
    set gaps {}
    set bad {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      set gap [microns [expr {[lindex $right 0] - [lindex $left 1]}]]
      lappend gaps [format %.2f $gap]
      if {$gap > $channel_limit || $gap < 0} {
        lappend bad "[lindex $left 2] to [lindex $right 2] [format %.2f $gap] um"
      }
    }
    item channels [expr {[llength $partitions] == 8 && ![llength $bad]}] \
      "[llength $partitions] partitions, channels [join $gaps {, }] um (at most $channel_limit)[expr {[llength $bad] ? "; over: [join $bad {, }]" : ""}]"
  }

  # pin sides
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern wanted} $pin_sides {
      if {[string match $pattern $name]} break
    }
    set box [$bterm getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    incr counted
    if {$wanted ni $sides} {
      lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], wanted $wanted"
    }
  }
  item pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
    "$counted signal pins[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {; }]" : " on their edges"}]"

  # core clock pin within the channel between partitions 3 and 4
  if {$design eq "mce_top"} {
    set clock_pin [$block findBTerm clk]
    set sorted [lsort -real -index 0 [lmap inst $partitions { list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] }]]
    if {$clock_pin eq "NULL" || [llength $sorted] <= $clock_channel + 1} {
      item clock_pin 0 "no clk pin or too few partitions"
    } else {
      set pin_x [microns [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
      set west_edge [lindex $sorted $clock_channel 1]
      set east_edge [lindex $sorted [expr {$clock_channel + 1}] 0]
      set centre [expr {($west_edge + $east_edge) / 2.0}]
      item clock_pin [expr {abs($pin_x - $centre) <= 0.5}] \
        [format "clk at x = %.3f um, channel %d-%d centred at %.3f um (within 0.5 um)" $pin_x $clock_channel [expr {$clock_channel + 1}] $centre]
    }
  }

  # memory macros: pins toward the logic, outer edge flush with the core
  if {$design eq "mce_channel"} {
    set faults {}
    foreach inst $memories {
      set box [$inst getBBox]
      set west_gap [microns [expr {[$box xMin] - [$core xMin]}]]
      set east_gap [microns [expr {[$core xMax] - [$box xMax]}]]
      set outer [expr {$west_gap <= $east_gap ? "west" : "east"}]
      set gap [expr {min($west_gap, $east_gap)}]
      set sum 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
      }
      if {!$pins} {
        lappend faults "[$inst getName] has no signal pins"
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set facing [expr {$sum / $pins > $centre ? "east" : "west"}]
      set text [format "%s %s at the %s edge (gap %.3f um), pins face %s" [$inst getName] [$inst getOrient] $outer $gap $facing]
      puts "macro: $text"
      if {$gap > $flush_tolerance || $gap < -0.001 || $facing eq $outer} {
        lappend faults $text
      }
    }
    item macros [expr {[llength $memories] == 5 && ![llength $faults]}] \
      "[llength $memories] memories[expr {[llength $faults] ? "; [join $faults {; }]" : ", each flush with its core edge and facing the logic"}]"
  } else {
    set faults {}
    foreach inst $partitions {
      if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "[$inst getName] [$inst getOrient]"
      }
    }
    item macros [expr {[llength $partitions] == 8 && [llength $memories] == 0 && ![llength $faults]}] \
      "[llength $partitions] partitions upright (fabric pins north)[expr {[llength $faults] ? ", flipped: [join $faults {, }]" : ""}], [llength $memories] other macros"
  }

  # keep-outs around macros
  set halo_x [setting MACRO_HALO_X]
  set halo_y [setting MACRO_HALO_Y]
  set faults {}
  set macros [concat $memories $partitions]
  foreach inst $macros {
    # the keep-out is the flow's halo setting around the macro, whether rows were cut or a halo was set
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    set box [$inst getBBox]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
    set inside 0
    foreach cell $cells {
      if {![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$keep_out xMin] && [$cell_box xMin] < [$keep_out xMax] &&
          [$cell_box yMax] > [$keep_out yMin] && [$cell_box yMin] < [$keep_out yMax]} {
        incr inside
      }
    }
    if {$inside} {
      lappend faults "$inside cells inside the keep-out of [$inst getName]"
    }
  }
  item keep_outs [expr {[llength $macros] > 0 && ![llength $faults]}] \
    "[llength $macros] macros, keep-out $halo_x x $halo_y um[expr {[llength $faults] ? "; [join [lrange $faults 0 9] {; }]" : ", no cell inside"}]"

  # scan chains
  # scan enable and its buffered copies, with their value in shift
  expr {srand(1)}
  set scan_enable [$block findNet [setting SCAN_ENABLE_PORT]]
  set enable_nets {}
  if {$scan_enable ne "NULL"} {
    set waiting [list $scan_enable 1]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net value]
      if {[dict exists $enable_nets $net]} continue
      dict set enable_nets $net $value
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [is_pass_cell $master]} {
          set next_value [expr {[regexp {^(INV|CKINV)} [$master getName]] ? !$value : $value}]
          foreach out [output_nets [$iterm getInst]] {
            lappend waiting $out $next_value
          }
        }
      }
    }
  }

  # a flop without a scan input takes its chain through a mux in front of D; the mux may be merged
  # with the functional logic, so the leg is found by evaluating the cone of D with scan enable high
  set muxed_sources {}
  set unresolved {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {![is_flop $master] || [$master findMTerm SI] ne "NULL"} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      lappend unresolved "[$inst getName] has no D net"
      continue
    }
    if {[catch {set sources [scan_leg [$d getNet] $enable_nets]} error]} {
      lappend unresolved "[$inst getName]: $error"
      continue
    }
    if {[llength $sources] == 0} continue
    if {[llength $sources] > 1} {
      lappend unresolved "[$inst getName] takes D from [llength $sources] nets in shift"
      continue
    }
    dict lappend muxed_sources [lindex $sources 0] $inst
  }

  # the next scan elements after a net: a scan flop's SI, a muxed flop, a partition's scan_in, or a scan
  # output, through buffers, inverters and latches; each with whether a latch was passed on the way
  proc next_elements {start muxed_sources} {
    set found {}
    set seen {}
    set waiting [list $start 0]
    while {[llength $waiting] && [dict size $seen] < 4096} {
      set waiting [lassign $waiting net latched]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "[setting SCAN_OUT_PORT]*" [$bterm getName]]} {
          lappend found [list port [$bterm getName] {} $latched]
        }
      }
      if {[dict exists $muxed_sources $net]} {
        foreach inst [dict get $muxed_sources $net] {
          lappend found [list flop $inst {} $latched]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $master] && $pin eq "SI"} {
          lappend found [list flop $inst {} $latched]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $inst $pin $latched]
        } elseif {[is_pass_cell $master]} {
          foreach out [output_nets $inst] {
            lappend waiting $out $latched
          }
        } elseif {[is_latch $master] && $pin eq "D"} {
          foreach out [output_nets $inst] {
            lappend waiting $out 1
          }
        }
      }
    }
    return $found
  }

  set flops {}
  set stitched 0
  foreach inst $cells {
    if {[is_flop [$inst getMaster]]} {
      dict set flops [$inst getName] 0
      set si [$inst findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        incr stitched
      }
    }
  }
  incr stitched [llength [concat {*}[dict values $muxed_sources]]]
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match "[setting SCAN_IN_PORT]*" [$bterm getName]]} continue
    $bterm getName
  }]]

  if {!$stitched || ![llength $inputs]} {
    item scan_chains 0 "chains are not stitched: [dict size $flops] flops, $stitched with a connected scan input, [llength $inputs] scan input ports"
  } else {
    set lengths {}
    set faults {}
    set crossings 0
    foreach text $unresolved {
      lappend faults "no scan leg for $text"
    }
    foreach name $inputs {
      set net [[$block findBTerm $name] getNet]
      set length 0
      set through {}
      set end ""
      set branch ""
      set last_flop ""
      while {$net ne "NULL" && $net ne ""} {
        set next [next_elements $net $muxed_sources]
        if {[llength $next] != 1} {
          lappend faults "$name breaks after $length flops ([llength $next] ways on)"
          break
        }
        lassign [lindex $next 0] kind element pin latched
        if {$kind eq "port"} {
          set end $element
          if {$chain_end_latch && $last_flop ne "" && !$latched} {
            lappend faults "$name leaves the level at $element with no lockup latch after $last_flop"
          }
          if {[regexp {_sync\.stage\\?\[0\\?\]} $last_flop]} {
            lappend faults "$name ends on $last_flop, the first stage of a synchronizer"
          }
          break
        } elseif {$kind eq "block"} {
          if {$last_flop ne "" && !$latched} {
            lappend faults "$name enters [$element getName] after $last_flop with no lockup latch"
          }
          incr crossings
          set out [$element findITerm [string map {scan_in scan_out} $pin]]
          lappend through "[$element getName]/$pin"
          # the partition's own check holds a lockup latch at the end of each of its chains
          set branch "partition [$element getName]"
          set last_flop ""
          set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        } else {
          set flop_name [$element getName]
          if {[dict get $flops $flop_name]} {
            lappend faults "$name meets $flop_name twice"
            break
          }
          set flop_branch [clock_branch $element]
          if {$branch ne "" && $flop_branch ne $branch} {
            incr crossings
            if {!$latched} {
              lappend faults "$name crosses from $branch to $flop_branch at $flop_name with no lockup latch"
            }
          }
          set branch $flop_branch
          set last_flop $flop_name
          dict set flops $flop_name 1
          incr length
          set net [lindex [output_nets $element] 0]
        }
      }
      if {$end eq ""} continue
      if {[llength $through]} {
        puts "chain: $name through [join $through {, }] to $end"
        if {$length} {
          lappend faults "$name holds $length flops of this level besides its partition"
        }
      } else {
        puts "chain: $name $length flops to $end"
        lappend lengths $length
      }
    }
    set missing [lmap {name on} $flops { if {$on} continue; set name }]
    if {[llength $missing]} {
      lappend faults "[llength $missing] flops on no chain, such as [join [lrange $missing 0 4] {, }]"
    }
    if {[llength $lengths]} {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      if {$longest > $chain_limit} {
        lappend faults "longest chain $longest flops, over $chain_limit"
      }
      if {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > $chain_spread_pct} {
        lappend faults "chains of $shortest to $longest flops differ by more than $chain_spread_pct%"
      }
      set text "[llength $lengths] chains of $shortest to $longest flops, [dict size $muxed_sources] muxed flops traced, $crossings clock or level crossings"
    } else {
      set text "no chain of this level's own flops"
    }
    item scan_chains [expr {[llength $lengths] && ![llength $faults]}] "$text[expr {[llength $faults] ? "; [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? "; [llength $faults] faults in all" : ""}]" : ", every flop on a chain"}]"
  }
  # routing layers: the flow's settings, the pins, and any wires already drawn
  set faults {}
  set allowed [lsearch $layer_order $top_layer]
  foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {[info exists env($name)] && $env($name) ne ""} {
      if {[lsearch $layer_order $env($name)] > $allowed} {
        lappend faults "$name is $env($name)"
      }
    } elseif {$name eq "MAX_ROUTING_LAYER"} {
      lappend faults "$name is not set"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {[lsearch $layer_order $layer] > $allowed} {
          lappend faults "pin [$bterm getName] on $layer"
        }
      }
    }
  }
  set wired 0
  set wire_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$operation in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} continue
      set layer [[$decoder getLayer] getName]
      if {![dict exists $wire_layers $layer]} {
        dict set wire_layers $layer [list 0 [$net getName]]
      }
      dict set wire_layers $layer [list [expr {[lindex [dict get $wire_layers $layer] 0] + 1}] [lindex [dict get $wire_layers $layer] 1]]
    }
  }
  foreach layer [dict keys $wire_layers] {
    if {[lsearch $layer_order $layer] > $allowed} {
      lassign [dict get $wire_layers $layer] count example
      lappend faults "$count signal wire points on $layer, such as net $example"
    }
  }
  set layer_text [join [lmap layer $layer_order { if {![dict exists $wire_layers $layer]} continue; format "%s %d" $layer [lindex [dict get $wire_layers $layer] 0] }] {, }]
  set supply_faults 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_supply_layer]} {
          incr supply_faults
        }
      }
    }
  }
  if {$supply_faults} {
    lappend faults "$supply_faults supply shapes above $top_supply_layer"
  }
  item routing_layers [expr {![llength $faults]}] \
    "signals on M1 to $top_layer, supplies up to $top_supply_layer; $wired signal nets carry wires[expr {$wired ? " ($layer_text wire points)" : ""}][expr {[llength $faults] ? "; [join [lrange $faults 0 9] {; }]" : ""}]"
} error]} {
  puts "FAIL check: cannot run: $error"
  exit 1
}

set failed [llength [lmap result $results { if {[lindex $result 1]} continue; set result }]]
puts "floorplan check of $design: [expr {[llength $results] - $failed}] items passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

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

# targets of each level
set design [setting DESIGN]
switch $design {
  mce_channel {
    set target_utilization 56.0
    set top_layer M6
    set top_supply_layer M6
    set pin_sides {fab_* north * south}
  }
  mce_top {
    set target_utilization {}
    set top_layer M7
    set top_supply_layer M9
    set pin_sides {fab_* north pc_* south * west}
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
  set scan_enable [$block findNet [setting SCAN_ENABLE_PORT]]
  set enable_nets {}
  if {$scan_enable ne "NULL"} {
    set waiting [list $scan_enable]
    while {[llength $waiting]} {
      set net [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      if {[dict exists $enable_nets $net]} continue
      dict set enable_nets $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_pass_cell [[$iterm getInst] getMaster]]} {
          lappend waiting {*}[output_nets [$iterm getInst]]
        }
      }
    }
  }

  # the next element after a net: a scan flop's SI, a mux in front of a non-scan flop, a partition's
  # scan_in, or a scan output, through buffers, inverters and lockup latches
  proc next_elements {net enable_nets} {
    set found {}
    set seen {}
    set muxed_found {}
    set waiting [list $net]
    while {[llength $waiting] && [dict size $seen] < 4096} {
      set net [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "[setting SCAN_OUT_PORT]*" [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        } elseif {[is_pass_cell $master] || ([is_latch $master] && $pin eq "D")} {
          lappend waiting {*}[output_nets $inst]
        } elseif {![is_flop $master] && ![$master isBlock]} {
          # a mux counts only in front of a flop without a scan input
          set muxed 0
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $enable_nets [$other getNet]]} {
              set muxed 1
            }
          }
          if {!$muxed} continue
          # synthesis may split the mux into an and-or pair, so look one gate further
          set first [output_nets $inst]
          set second {}
          foreach out $first {
            foreach sink [$out getITerms] {
              set sink_master [[$sink getInst] getMaster]
              if {[$sink isInputSignal] && ![is_flop $sink_master] && ![$sink_master isBlock]} {
                lappend second {*}[output_nets [$sink getInst]]
              }
            }
          }
          foreach out [concat $first $second] {
            foreach sink [$out getITerms] {
              set sink_master [[$sink getInst] getMaster]
              if {[is_flop $sink_master] && [$sink_master findMTerm SI] eq "NULL" && [[$sink getMTerm] getName] eq "D"} {
                lappend muxed_found [list flop [$sink getInst]]
              }
            }
          }
        }
      }
    }
    # a scan input wired directly is the chain; a mux path counts only where there is none
    if {![llength $found]} {
      set found [lsort -unique $muxed_found]
    }
    return $found
  }

  set flops {}
  foreach inst $cells {
    if {[is_flop [$inst getMaster]]} {
      dict set flops [$inst getName] 0
    }
  }
  set stitched 0
  foreach inst $cells {
    if {[is_flop [$inst getMaster]]} {
      set si [$inst findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        incr stitched
      }
    }
  }
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match "[setting SCAN_IN_PORT]*" [$bterm getName]]} continue
    $bterm getName
  }]]

  if {!$stitched || ![llength $inputs]} {
    item scan_chains 0 "chains are not stitched: [dict size $flops] flops, $stitched with a connected scan input, [llength $inputs] scan input ports"
  } else {
    set lengths {}
    set faults {}
    foreach name $inputs {
      set net [[$block findBTerm $name] getNet]
      set length 0
      set through {}
      set end ""
      while {$net ne "NULL" && $net ne ""} {
        set next [next_elements $net $enable_nets]
        if {[llength $next] != 1} {
          lappend faults "$name breaks after $length flops ([llength $next] ways on)"
          break
        }
        lassign [lindex $next 0] kind element pin
        if {$kind eq "port"} {
          set end $element
          break
        } elseif {$kind eq "block"} {
          set out [$element findITerm [string map {scan_in scan_out} $pin]]
          lappend through "[$element getName]/$pin"
          set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        } else {
          set flop_name [$element getName]
          if {[dict get $flops $flop_name]} {
            lappend faults "$name meets $flop_name twice"
            break
          }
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
      set text "[llength $lengths] chains of $shortest to $longest flops"
    } else {
      set text "no chain of this level's own flops"
    }
    item scan_chains [expr {[llength $lengths] && ![llength $faults]}] "$text[expr {[llength $faults] ? "; [join $faults {; }]" : ", every flop on a chain"}]"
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
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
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
    "signals on M1 to $top_layer by the settings and pins, supplies up to $top_supply_layer; $wired signal nets carry wires, which the sign-off routing check holds to the same layers[expr {[llength $faults] ? "; [join [lrange $faults 0 9] {; }]" : ""}]"
} error]} {
  puts "FAIL check: cannot run: $error"
  exit 1
}

set failed [llength [lmap result $results { if {[lindex $result 1]} continue; set result }]]
puts "floorplan check of $design: [expr {[llength $results] - $failed}] items passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

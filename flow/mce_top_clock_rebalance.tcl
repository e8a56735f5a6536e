source $::env(FLOW_DIR)/mce_top_clock_spread.tcl

# registers on the paths of the ports that have budgets on clk
proc port_register_cells {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![llength [lmap pattern $::env(ECO_CLOCK_FREE_PORTS) { if {[string match $pattern $name]} { set pattern } else continue }]]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set cells [file dirname $name] 1
    }
  }
  return $cells
}

# the delay buffers ahead of a driver, nearest first, each driving only the next
proc delay_chain {driver} {
  set chain {}
  set net [[$driver findITerm A] getNet]
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set inst [$output getInst]
    if {![string match clock_delay_* [$inst getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc cell_delay {inst corner} {
  set name [$inst getName]
  expr {[rising_arrival [get_pins $name/Y] $corner] - [rising_arrival [get_pins $name/A] $corner]}
}

# lowest and highest offset from the clock's mean of each corner, over the pins given
proc offset_range {pins corners} {
  set range {}
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    set offsets [lmap pin $pins { expr {[rising_arrival $pin $corner] - $mean} }]
    dict set range $corner [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $range
}

# each clock group's port registers, by the driver that the tree stage gave the group
proc port_groups {} {
  set block [ord::get_db_block]
  set port_cells [port_register_cells]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $::env(ECO_CLOCK_GROUP_DRIVERS) $name]} continue
    set pins {}
    foreach entry [registers_and_gates [[$inst findITerm Y] getNet]] {
      set pin [lindex $entry 0]
      if {[dict exists $port_cells [string map {\\ ""} [file dirname $pin]]]} {
        lappend pins [get_pins $pin]
      }
    }
    if {[llength $pins]} {
      dict set groups $name $pins
    }
  }
  return $groups
}

proc report_port_groups {label groups corners} {
  dict for {name pins} $groups {
    set line [format "%s: %s, %d port registers" $label $name [llength $pins]]
    dict for {corner range} [offset_range $pins $corners] {
      append line [format ", %s %+.1f to %+.1f ps" $corner {*}$range]
    }
    puts $line
  }
}

# Delay buffers go ahead of the group's driver, or come out of its chain, until the group's port registers
# lie within the window at both corners, where that can be had without pushing its other end out. The
# window reaches later than the mean and earlier than it by the two figures given.
proc rebalance_group {name pins corners window unit} {
  lassign $window after before
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  set chain [delay_chain $driver]
  set range [offset_range $pins $corners]
  set late 0
  set early 0
  foreach corner $corners {
    lassign [dict get $range $corner] low high
    set step [expr {[llength $chain] ? [cell_delay [lindex $chain 0] $corner] : [dict get $unit $corner]}]
    set late [expr {max($late, int(ceil(($high - $after) / $step)))}]
    set early [expr {max($early, int(ceil((-$before - $low) / $step)))}]
    dict set steps $corner $step
  }
  if {$late > 0} {
    set count [expr {-min($late, [llength $chain])}]
  } elseif {$early > 0} {
    set count $early
  } else {
    return 0
  }
  # no shift may push the group's other end out of the window
  while {$count != 0} {
    set fits 1
    foreach corner $corners {
      lassign [dict get $range $corner] low high
      set shift [expr {$count * [dict get $steps $corner]}]
      if {$low + $shift < -$before || $high + $shift > $after} {
        set fits 0
      }
    }
    if {$fits} break
    incr count [expr {$count > 0 ? -1 : 1}]
  }
  $driver setDoNotTouch 0
  for {set i 0} {$i < -$count} {incr i} {
    set cell [lindex $chain $i]
    $cell setDoNotTouch 0
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    [$driver findITerm A] disconnect
    odb::dbNet_destroy $output_net
    [$driver findITerm A] connect $input_net
  }
  for {set i 0} {$i < $count} {incr i} {
    delay_before $name
  }
  $driver setDoNotTouch 1
  return $count
}

proc delay_before {name} {
  global delay_count
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver [$block findInst $name]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [$driver getLocation] x y
  while {[$block findInst clock_delay_[incr delay_count]] ne "NULL" || [$block findNet clknet_delay_$delay_count] ne "NULL"} {}
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] clock_delay_$delay_count]
  $cell setLocation [expr {$x - round(0.5 * $dbu)}] $y
  $cell setPlacementStatus PLACED
  set late [odb::dbNet_create $block clknet_delay_$delay_count]
  $late setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $late
  $input connect $late
  $cell setDoNotTouch 1
}

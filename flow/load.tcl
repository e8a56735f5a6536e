proc read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {name {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}

# settings of the layout tool's own, kept with the other tool files
proc source_hook {stage} {
  set hook $::env(LAYOUT_HOOKS_DIR)/$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# supply pins of cells added after the grid, lockup latches and repair buffers among them
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# slow and fast corners in one session, for the repairs behind the clock tree
proc load_corners {name sdc} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]] {
    read_liberty -corner fast $lib
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc report_corners {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# median bisection of placed items {x y ...} into groups of about equal size
proc bisect_groups {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set lower_groups [expr {$groups / 2}]
  set split [expr {round([llength $items] * double($lower_groups) / $groups)}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$split - 1}]] $lower_groups] \
    [bisect_groups [lrange $sorted $split end] [expr {$groups - $lower_groups}]]]
}

# a point inside a macro's halo moves to the nearest side outside it
proc clear_of_macros {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {![info exists ::macro_boxes]} {
    set margin [expr {round(($::env(MACRO_HALO_X) + 1.0) * $dbu)}]
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
      [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  lassign [core_box] core_lx core_ly core_ux core_uy
  set x [expr {min(max($x, round($core_lx * $dbu)), round(($core_ux - 2.0) * $dbu))}]
  set y [expr {min(max($y, round($core_ly * $dbu)), round(($core_uy - 0.3) * $dbu))}]
  return [list $x $y]
}

# Register clock arrivals at each corner, each midway between its early and late arrival: their
# mean, the earliest early and latest late arrival, and how far the registers on port paths lie
# from the mean. Clock gates and macros are left out, as in the port budgets.
proc report_clock_arrivals {clock corners} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend registers $pin
  }

  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [list $clock $::env(SCAN_ENABLE_PORT) test_mode]} {
      lappend inputs $port
    }
  }
  set port_cells {}
  foreach object [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set name [get_full_name $object]
    if {[string first / $name] >= 0} {
      dict set port_cells [file dirname $name] 1
    }
  }

  set head "($clock ^) r "
  foreach corner $corners {
    set sum 0.0
    set early_min 1e9
    set late_max -1e9
    set times {}
    foreach pin $registers {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] ($corner)"
      }
      set time [expr {($early + $late) / 2.0}]
      set sum [expr {$sum + $time}]
      set early_min [expr {min($early_min, $early)}]
      set late_max [expr {max($late_max, $late)}]
      lappend times [list [get_full_name $pin] $time]
    }
    set mean [expr {$sum / [llength $registers]}]
    set port_count 0
    set port_below 0.0
    set port_above 0.0
    foreach entry $times {
      lassign $entry name time
      if {![dict exists $port_cells [file dirname $name]]} continue
      incr port_count
      set port_below [expr {min($port_below, $time - $mean)}]
      set port_above [expr {max($port_above, $time - $mean)}]
    }
    puts [format "clock arrival %s: %d registers, mean %.1f ps, earliest %.1f, latest %.1f; %d on port paths from %+.1f to %+.1f of the mean" \
      $corner [llength $registers] $mean $early_min $late_max $port_count $port_below $port_above]
  }

  set slew 0.0
  foreach pin $registers {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "clock arrival: worst clock pin slew %.1f ps over the corners" $slew]
}

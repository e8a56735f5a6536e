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

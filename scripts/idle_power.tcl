# POWER_STEP estimate (openroad): a placed DEF as a netlist with parasitics estimated from placement
# POWER_STEP power (sta): standard-cell power of one level over one window of simulated activity

proc stop {text} {
  puts "FAIL idle_power $::label: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "setting $name is not in the environment"
  }
  return [string trim $::env($name)]
}

proc need_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      stop "missing $file"
    }
  }
}

set label [expr {[info exists ::env(POWER_LABEL)] ? $::env(POWER_LABEL) : "?"}]
set step [setting POWER_STEP]

if {$step eq "estimate"} {
  set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting POWER_LEFS]]
  need_files [concat $lefs [setting POWER_DEF] [setting POWER_LIBS]]
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_def [setting POWER_DEF]
  write_verilog [setting POWER_NETLIST_OUT]

  # the flow's own wire model, as at placement
  source [setting PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -placement -spef_file [setting POWER_SPEF_OUT]
  if {![file isfile $::env(POWER_SPEF_OUT)] || [file size $::env(POWER_SPEF_OUT)] == 0} {
    stop "no parasitics written to $::env(POWER_SPEF_OUT)"
  }
  puts "idle_power estimate [file tail $::env(POWER_DEF)] written"
  exit 0
}

if {$step ne "power"} {
  stop "unknown step $step"
}

set design [setting POWER_DESIGN]
set netlist [setting POWER_NETLIST]
set spef [setting POWER_SPEF]
set sdc [setting POWER_SDC]
set vcd [setting POWER_VCD]
set scope [setting POWER_SCOPE]
set libs [setting POWER_LIBS]
need_files [concat $netlist $spef $sdc $vcd $libs]

# typical corner
foreach lib $libs {
  if {![read_liberty $lib]} {
    stop "read_liberty $lib failed"
  }
}
read_verilog $netlist
if {![link_design $design]} {
  stop "link_design $design failed"
}
if {![read_spef $spef]} {
  stop "read_spef $spef failed"
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation summary"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
if {$unannotated > 0.01 * $drivers} {
  stop "parasitics missing on $unannotated of $drivers driver pins"
}

# functional mode, for the port loads and drivers
set timing_mode func
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  stop "no clock defined by $sdc"
}

# activity of the window
read_vcd -scope $scope $vcd
with_output_to_variable activity { report_activity_annotation }
if {![regexp {(?m)^vcd\s+(\d+)} $activity -> from_vcd]} {
  set from_vcd 0
}
if {![regexp {(?m)^unannotated\s+(\d+)} $activity -> missing]} {
  stop "no activity annotation summary"
}
set pins [expr {$from_vcd + $missing}]
if {$pins == 0 || $from_vcd < 0.95 * $pins} {
  stop "activity of $from_vcd of $pins pins read from $vcd at $scope"
}

# standard cells: everything but the memories and hardened partitions
with_output_to_variable table { report_power -digits 6 }
puts $table
if {![regexp {(?m)^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> internal switching leakage total]} {
  stop "no Total line in the power report"
}
if {![string is double -strict $total]} {
  stop "power total $total is no number"
}
set others [get_cells -quiet -filter "ref_name =~ fakeram* || ref_name == mce_channel"]
set excluded 0.0
if {[llength $others] > 0} {
  # this table is not caught by with_output_to_variable
  set report [file join [file dirname $vcd] $label.instances.rpt]
  report_power -instances $others -digits 6 > $report
  set handle [open $report]
  set table [read $handle]
  close $handle
  puts $table
  set rows 0
  foreach line [split $table "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage power] \
          && [string is double -strict $power]} {
      set excluded [expr {$excluded + $power}]
      incr rows
    }
  }
  if {$rows != [llength $others]} {
    stop "power of $rows of [llength $others] memories and partitions read"
  }
}
set cells [expr {$total - $excluded}]
puts [format "idle_power %s total_mw %.6f excluded_mw %.6f cells_mw %.6f excluded_instances %d pins %d annotated %d" \
  $label [expr {$total * 1e3}] [expr {$excluded * 1e3}] [expr {$cells * 1e3}] [llength $others] $pins $from_vcd]

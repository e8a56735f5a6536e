# flat timing of the top with its partitions' netlists, one mode and one corner a session
# run by the timer with -exit, with the FLAT_* settings in the environment

proc stop {text} {
  puts "FAIL flat_timing $::mode $::corner: $text"
  exit 1
}

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK FLAT_BLOCK_NETLIST
              FLAT_BLOCK_SPEF FLAT_BLOCK_INSTANCES FLAT_SDC FLAT_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "setting $name is not in the environment"
  }
}
set missing {}
foreach file [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC) $::env(FLAT_LIBS)] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design $::env(FLAT_TOP)]} {
  stop "link_design $::env(FLAT_TOP) failed"
}
set copies {}
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $::env(FLAT_BLOCK)} {
    stop "no instance $instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
  }
  lappend copies $instance
}

# parasitics of each level, each partition copy under its own path
if {![read_spef $::env(FLAT_TOP_SPEF)]} {
  stop "read_spef $::env(FLAT_TOP_SPEF) failed"
}
foreach instance $copies {
  if {![read_spef -path $instance $::env(FLAT_BLOCK_SPEF)]} {
    stop "read_spef -path $instance $::env(FLAT_BLOCK_SPEF) failed"
  }
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation summary"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
puts "parasitics: $unannotated of $drivers driver pins unannotated"
if {$unannotated > 0.01 * $drivers} {
  stop "parasitics missing on $unannotated of $drivers driver pins"
}

# constraints of the mode, with the clock trees built
set timing_mode $mode
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[llength [all_clocks]] == 0} {
  stop "no clock defined by $::env(FLAT_SDC)"
}

# whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# paths through a partition boundary
set boundary {}
foreach instance $copies {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_property $pin direction] ne "internal"} {
      lappend boundary $pin
    }
  }
}
if {[llength $boundary] == 0} {
  stop "no pins on the partition boundaries"
}
puts "crossing paths, setup"
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1
puts "crossing paths, hold"
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1
set crossing_setup {}
set crossing_hold {}
foreach {kind slack} [list max crossing_setup min crossing_hold] {
  set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set value [get_property $path slack]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  set $slack $worst
}

proc value {slack} {
  if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
    return "none"
  }
  return [format %.1f [expr {$slack}]]
}
puts [format "flat_timing %s %s setup_wns %s hold_wns %s crossing_setup %s crossing_hold %s" $mode $corner \
  [value $setup] [value $hold] [value $crossing_setup] [value $crossing_hold]]

# slew at every pin of a level's clock network, one mode and one corner a session
# run by the timer with -exit, with the SLEW_* settings in the environment

proc stop {text} {
  puts "FAIL clock_slew $::env(SLEW_MODE) $::env(SLEW_CORNER): $text"
  exit 1
}

foreach name {SLEW_MODE SLEW_CORNER SLEW_LEVEL SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL clock_slew: setting $name is not in the environment"
    exit 1
  }
}
foreach file [concat $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_SDC) $::env(SLEW_LIBS)] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
if {![link_design $::env(SLEW_LEVEL)]} {
  stop "link_design $::env(SLEW_LEVEL) failed"
}
if {![read_spef $::env(SLEW_SPEF)]} {
  stop "read_spef $::env(SLEW_SPEF) failed"
}

# the clock-path limits that the constraints set are kept as they are read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set clock_tree_built 1
read_sdc $::env(SLEW_SDC)
if {[llength [all_clocks]] == 0} {
  stop "no clock defined by $::env(SLEW_SDC)"
}

# every pin on a net of the clock network: buffers, gates, multiplexers and clock pins
set pins {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  stop "no pin on a clock network"
}
set limit [expr {[llength $clock_path_limits] ? [tcl::mathfunc::min {*}$clock_path_limits] : "none"}]
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "none" && $slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "over %s %.1f" {*}$entry]
}
puts [format "clock_slew %s %s pins %d worst %.1f at %s limit %s over %d" $::env(SLEW_MODE) $::env(SLEW_CORNER) \
  [llength $pins] $worst $worst_pin $limit [llength $over]]

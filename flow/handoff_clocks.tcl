source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# arrival of a pin's rising clock edge, midway between early and late, as the port budgets count it
proc rising_arrival {clock pin} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clocks: no arrival of [get_name $clock] at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "# corner $::env(CLOCK_CORNER), mode [file rootname [file tail $::env(CLOCK_SDC)]], ps from the clock port, midway between early and late arrival"

# registers of each clock, leaving out macros and clock gates
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set arrivals {}
  dict for {corner pins} [::clock_arrival::sinks $name] {
    set arrivals [dict values $pins]
  }
  if {![llength $arrivals]} {
    error "clocks: no register takes $name"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "registers %s port %s count %d earliest %.1f mean %.1f latest %.1f" $name [get_full_name $source] \
    [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# clock pins of hard macros: memories, and at the top the partitions, whose own insertion stands in their report
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] {
      puts $report [format "macro_pin %s clock %s arrival %.1f" [get_full_name $pin] [get_name $clock] [rising_arrival $clock $pin]]
    }
  }
}
close $report

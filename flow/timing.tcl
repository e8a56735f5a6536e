source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1

# the worst path of each family (start and end register with their bit indices dropped),
# from the 2,000 worst endpoints, one line each
puts "paths: slack startpoint endpoint stages"
set families {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} break
    incr first
  }
  if {$first == [llength $pins]} {
    set first 0
  }
  set pins [lrange $pins $first end]
  set start [get_full_name [lindex $pins 0]]
  set end [get_full_name [lindex $pins end]]
  set family [regsub -all {\[[0-9]+\]} "$start $end" {}]
  if {[dict exists $families $family]} continue
  dict set families $family 1
  puts [format "path: %8.1f %s %s %d" [sta::time_sta_ui [$path_end slack]] $start $end [expr {[llength $pins] / 2 - 1}]]
}

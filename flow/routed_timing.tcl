source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics ahead of the constraints, whose port budgets count from the clock's mean arrival
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(TIMING_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

report_units
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1

proc reported {command} {
  with_output_to_variable text {eval $command}
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no figure in the output of $command: $text"
  }
  return $value
}
puts "routed: setup [reported {report_worst_slack -max}] hold [reported {report_worst_slack -min}] tns [reported {report_tns}]"

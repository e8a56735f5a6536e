source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
# the routed database, or that of a later repair when the level names one
set routed 5_2_route
if {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne ""} {
  set routed $::env(ROUTED_STAGE)
}
load_corners $routed $::env(SDC_FILE)

check_placement -verbose
connect_supplies

# design rules and routed nets, judged again on the finished layout
set report $::env(REPORTS_DIR)/6_final_drc.rpt
drt::check_drc -output_file $report
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "final: $violations design rule violations"

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "final: [$net getName] has no wires"
  }
}
puts "final: $unrouted unrouted nets"

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
# the netlist leaves out cells with no function: fill, decap and taps
set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# parasitics: the kit's rules hold one corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_corners final
report_clock_skew
report_design_area
report_cell_usage

if {$violations > 0 || $unrouted > 0} {
  error "final: $violations design rule violations, $unrouted unrouted nets"
}

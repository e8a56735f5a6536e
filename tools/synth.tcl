set design $env(DESIGN)
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

set_thread_count $env(NUM_THREADS)

# standard cells first, since the first library sets the units, then the macros and blocks
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

# registers stay as written so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS)

set read_options [list -top $design]
foreach module $env(BLACKBOX_MODULES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$env(RTL_FILES)

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $results/1_synth_stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $results/1_synth.v

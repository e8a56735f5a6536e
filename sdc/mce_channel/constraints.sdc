# the mode files set timing_mode: func, shift, capture, bist, or flow, which keeps the functional
# clock and leaves test_mode and scan_en free so that shift paths see hold repair
if {$timing_mode ni {func shift capture bist flow}} {
  error "timing_mode $timing_mode is none of func, shift, capture, bist and flow"
}

# core clock
if {$timing_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 714 [get_ports clk]
}
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
switch $timing_mode {
  func {
    # functional mode: scan and test logic idle
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode: every flop takes scan_in
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # at-speed capture: test mode with the functional data path selected
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # memory test: the engines own the macros, the functional units stay in reset
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
  }
}

# port groups
set fabric_inputs [get_ports {fab_req_valid fab_req_data[*] fab_req_addr[*] fab_req_write fab_req_id[*] fab_rsp_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_data[*] fab_rsp_id[*] fab_rsp_last}]
set controller_inputs [get_ports {pc_req_ready pc_rsp_valid pc_rsp_data[*] pc_rsp_last}]
set controller_outputs [get_ports {pc_req_valid pc_req_data[*] pc_req_addr[*] pc_req_write pc_req_strb[*] pc_req_last pc_rsp_ready}]
set control_inputs [get_ports {rst_n cfg_compress cfg_meta_base[*] cfg_flush bist_mode bist_start}]
set root_gate_enable [get_ports clk_en]
set control_outputs [get_ports {sts_flush_done sts_read_line sts_write_line sts_raw_line sts_meta_miss busy bist_done bist_fail[*]}]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads; the timing views are written from a copy without the drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# fabric link
set_input_delay {*}$core -max 200 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 200 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# controller link
set_input_delay {*}$core -max 200 $controller_inputs
set_input_delay {*}$core -min 0 $controller_inputs
set_output_delay {*}$core -max 200 $controller_outputs
set_output_delay {*}$core -min 0 $controller_outputs

# reset, settings, status and bist
set_input_delay {*}$core -max 200 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 200 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# The top launches the root gate enable from a register on the leaf that drives clk, so the enable
# changes a clock-to-output after the clock at the pin and not after the registers' mean arrival.
# Its budget counts from the clock at the pin.
set_input_delay -clock clk -max 200 $root_gate_enable
set_input_delay -clock clk -min 0 $root_gate_enable

# test controls, which sign-off holds by case analysis
if {$timing_mode eq "flow"} {
  set_input_delay {*}$core -max 200 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs

  # the tester changes scan_en only with every clock stopped, and starts the next clock no sooner than
  # one test_clk period (10 ns) later, so its buffer tree gets four core periods and the hold check
  # stays at the launch edge
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# scan chains: in shift the top's route from its own scan pins (under 1 ns) comes on top of the
# tester's 2.5 ns, and in the other modes the chain ends are ordinary port paths of the partition
if {$timing_mode eq "shift"} {
  set scan_budget 3500
} else {
  set scan_budget 200
}
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# outside shift the chain ends are read only with the clocks stopped, and each ends in a lockup latch
# that opens on the falling edge, so they keep a bound of one core period and no hold check. The flow
# keeps the hold check, since shift needs that hold repaired.
if {$timing_mode ne "shift"} {
  set_max_delay 714 -ignore_clock_latency -to $scan_outputs
}
if {$timing_mode ni {shift flow}} {
  set_false_path -hold -to $scan_outputs
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

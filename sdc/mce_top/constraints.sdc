# the mode files set timing_mode: func, shift, capture, bist, or flow, which keeps every clock and
# leaves test_mode and scan_en free so that shift paths see hold repair
if {$timing_mode ni {func shift capture bist flow}} {
  error "timing_mode $timing_mode is none of func, shift, capture, bist and flow"
}

# clocks at their ports; each root multiplexer (u_core_clock_mux beside the clk pin, the hclk and tck
# ones in u_clock_reset) passes the clock that case analysis selects, so no clock is generated behind it
if {$timing_mode ne "shift"} {
  create_clock -name clk -period 714 [get_ports clk]
}
if {$timing_mode in {func bist flow}} {
  create_clock -name hclk -period 2000 [get_ports hclk]
  create_clock -name tck -period 20000 [get_ports tck]
}
if {$timing_mode in {shift capture flow}} {
  create_clock -name test_clk -period 10000 [get_ports test_clk]
}
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls and mode registers
switch $timing_mode {
  func {
    # functional mode: clk, hclk and tck at their roots, scan idle
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode: test_clk at every root and every flop takes its scan input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # at-speed capture: clk at the core root, test_clk at the hclk and tck roots
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # memory test: functional roots, and the partitions' bist_mode registers hold 1
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    foreach pin [get_pins -of_objects [get_cells *partition_bist_mode_q*] -filter "direction == output"] {
      set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? 0 : 1}] $pin
    }
  }
}

# the tester holds the scan inputs still outside shift, and the package ties them low in the system
if {$timing_mode in {func capture bist}} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# clocks that a mode does not use are stopped at their ports: the package ties test_clk low in the
# system, and the tester gives only test_clk in shift and clk besides it in capture
switch $timing_mode {
  func -
  bist {
    set_case_analysis 0 [get_ports test_clk]
  }
  shift {
    set_case_analysis 0 [get_ports {clk hclk tck}]
  }
  capture {
    set_case_analysis 0 [get_ports {hclk tck}]
  }
}

# In shift every scan flop takes its scan input, and the tester changes scan_en only with the clocks
# stopped, so no functional input of a scan flop is ever sampled there. Those inputs are false paths in
# shift (make check-scan-flops proves that the kit's scan flops ignore D while SE is 1).
if {$timing_mode eq "shift"} {
  set scan_flop_inputs [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
  if {[llength $scan_flop_inputs]} {
    set_false_path -to $scan_flop_inputs
  }
}

# port groups
set fabric_inputs [get_ports {fab_req_valid[*] fab_req_data[*] fab_req_addr[*] fab_req_write[*] fab_req_id[*] fab_rsp_ready[*]}]
set fabric_outputs [get_ports {fab_req_ready[*] fab_rsp_valid[*] fab_rsp_data[*] fab_rsp_id[*] fab_rsp_last[*]}]
set controller_inputs [get_ports {pc_req_ready[*] pc_rsp_valid[*] pc_rsp_data[*] pc_rsp_last[*]}]
set controller_outputs [get_ports {pc_req_valid[*] pc_req_data[*] pc_req_addr[*] pc_req_write[*] pc_req_strb[*] pc_req_last[*] pc_rsp_ready[*]}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set asynchronous_inputs [get_ports {rst_n trst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
if {$timing_mode eq "shift"} {
  set core [at_mean_arrival test_clk]
} else {
  set core [at_mean_arrival clk]
}
if {$timing_mode in {shift capture}} {
  set ahb [at_mean_arrival test_clk]
  set tap $ahb
  set ahb_budget 2500
  set tap_budget 2500
} else {
  set ahb [at_mean_arrival hclk]
  set tap [at_mean_arrival tck]
  set ahb_budget 1000
  set tap_budget 8000
}

# The tester holds the link inputs still in shift, as it holds the scan inputs outside it: every
# flop then takes its scan input, and the link is not in use.
if {$timing_mode eq "shift"} {
  set_case_analysis 0 [concat $fabric_inputs $controller_inputs]
}

# fabric link, router one tile away
if {$timing_mode ne "shift"} {
  set_input_delay {*}$core -max 320 $fabric_inputs
  set_input_delay {*}$core -min 0 $fabric_inputs
}
set_output_delay {*}$core -max 320 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# controller link
if {$timing_mode ne "shift"} {
  set_input_delay {*}$core -max 285 $controller_inputs
  set_input_delay {*}$core -min 0 $controller_inputs
}
set_output_delay {*}$core -max 285 $controller_outputs
set_output_delay {*}$core -min 0 $controller_outputs

# ahb-lite, on test_clk at the tester's rate in the scan modes
set_input_delay {*}$ahb -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# tap, on test_clk in the scan modes
set_input_delay {*}$tap -max $tap_budget $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max $tap_budget $tap_outputs
set_output_delay {*}$tap -min 0 $tap_outputs

# test controls, which sign-off holds by case analysis; they select the clock roots, so they
# count from the clock's edge and not from a register
if {$timing_mode eq "flow"} {
  set_input_delay -clock clk -max 200 $test_inputs
  set_input_delay -clock clk -min 0 $test_inputs

  # the tester changes test_mode and scan_en only with every clock stopped, and starts the next clock
  # no sooner than one test_clk period (10 ns) later, so their trees get four core periods and the hold
  # check stays at the launch edge. The crossing bounds name whole clocks and would win over the
  # multicycle path, so the paths into the hclk and tck registers get the same bound by name.
  set_multicycle_path -setup 4 -from $test_inputs
  set_multicycle_path -hold 3 -from $test_inputs
  set_max_delay 2856 -from $test_inputs -to [get_clocks {hclk tck}]
}

# scan chains: the tester drives and strobes a quarter of the 10 ns period from the edge
if {$timing_mode in {shift flow}} {
  set scan_clock [expr {$timing_mode eq "shift" ? $core : [list -clock test_clk]}]
  set_input_delay {*}$scan_clock -max 2500 $scan_inputs
  set_input_delay {*}$scan_clock -min 0 $scan_inputs
  set_output_delay {*}$scan_clock -max 2500 $scan_outputs
  set_output_delay {*}$scan_clock -min 0 $scan_outputs
} else {
  set_output_delay -clock clk 0 $scan_outputs

  # Outside shift the chain ends are read only with every clock stopped, so they are false paths.
  # A bound of one core period can't be met from the far partitions: their own clock to scan_out
  # arc is 472 ps at the slow corner, and the route to the west edge adds about 420 ps, whatever
  # the clock tree does, since the bound ignores clock latency.
  set_false_path -to $scan_outputs
}

# asynchronous inputs launch at the edge of the clock that takes them in
if {$timing_mode eq "shift"} {
  set_input_delay -clock test_clk 0 $asynchronous_inputs
} else {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock [expr {$timing_mode eq "capture" ? "test_clk" : "tck"}] 0 [get_ports trst_n]
}

# rst_n enters a synchronizer on the core root and trst_n resets the tap's flops directly, so each
# is bounded to one core period and has no hold check
set_max_delay 714 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# crossings between the functional clocks pass synchronizers or words held by a handshake, and are
# bounded to one core period with no hold check
if {$timing_mode in {func bist flow}} {
  set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
}

# in capture the hclk and tck roots run on test_clk, so the same crossings lie between clk and test_clk
if {$timing_mode eq "capture"} {
  set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks test_clk]
  set_max_delay 714 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks test_clk]
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk]
}

# in the flow test_clk stands for the scan clock, which replaces clk, hclk and tck at their roots,
# so it is never timed against them
if {$timing_mode eq "flow"} {
  set_clock_groups -physically_exclusive -group [get_clocks {clk hclk tck}] -group [get_clocks test_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only; they sit inside the partitions, whose own views carry them,
# and are derated here only where a flat run loads their views
foreach memory {fakeram_256x64 fakeram7_64x256} {
  set views [get_lib_cells -quiet */$memory]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RISK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RISK_SDC)

# worst path of each group: label, modes, setup or hold, start (cells, ports, or every register), end cells or pins
set groups {
  mce_channel {
    {staging_inputs {func bist} max {} {u_read_staging.macro_*/D u_write_staging.macro_*/D}}
    {staging_inputs {func bist} min {} {u_read_staging.macro_*/D u_write_staging.macro_*/D}}
    {staging_read {func bist} max {u_read_staging.u_macro u_write_staging.u_macro} {u_read_staging.rdata* u_write_staging.rdata*}}
    {staging_read {func bist} min {u_read_staging.u_macro u_write_staging.u_macro} {u_read_staging.rdata* u_write_staging.rdata*}}
    {staging_to_header {func} max {u_read_staging.rdata*} {u_decoder.header_q* u_decoder.hd1_*}}
    {staging_to_window {func} max {u_read_staging.rdata*} {u_decoder.window_q*}}
    {nibble_offset {func} max {} {u_decoder.s1_offset_q*}}
    {decoder_carried_value {func} max {} {u_decoder.carry_mantissa_q* u_decoder.carry_exponent_q*}}
    {encoder_carried_value {func} max {} {u_encoder.last_mantissa* u_encoder.last_exponent*}}
    {chain_hold {shift} min registers {*/SI}}
    {scan_in_hold {shift} min {scan_in*} {}}
  }
  mce_top {
    {root_enable {func} max {*u_idle_controller.channel*root_enable_q*} {u_channel*/clk_en}}
    {root_enable {func} min {*u_idle_controller.channel*root_enable_q*} {u_channel*/clk_en}}
    {chain_hold {shift} min registers {*/SI}}
    {scan_in_hold {shift} min {scan_in*} {}}
  }
}

foreach group [dict get $groups $::env(DESIGN)] {
  lassign $group label modes delay from to
  if {$::env(RISK_MODE) ni $modes} continue
  set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {$from eq "registers"} {
    lappend arguments -from [all_registers]
  } elseif {[string match scan_in* $from]} {
    lappend arguments -from [get_ports $from]
  } elseif {$from ne ""} {
    lappend arguments -from [get_cells $from]
  }
  if {$to ne ""} {
    if {[string match */* [lindex $to 0]]} {
      lappend arguments -to [get_pins $to]
    } else {
      lappend arguments -to [get_cells $to]
    }
  }
  set ends [find_timing_paths {*}$arguments]
  if {![llength $ends]} {
    puts "risk: $label $delay no constrained path"
    continue
  }
  set end [lindex $ends 0]
  puts [format "risk: %s %s slack %.1f from %s to %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

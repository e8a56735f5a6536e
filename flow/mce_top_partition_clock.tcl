source $::env(FLOW_DIR)/load.tcl

# the routed partition at one corner, from its hand-off netlist and parasitics
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(PARTITION_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(PARTITION_MASTER)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PARTITION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# insertion delay: the registers' mean arrival less the arrival at the clock port
set mean [mean_clock_arrival clk]
with_output_to_variable text {report_arrival -digits 3 [get_ports clk]}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  error "no clock arrival at the partition's clk port: $text"
}
set insertion [expr {$mean - ($early + $late) / 2.0}]
if {$insertion <= 0.0} {
  error "partition insertion delay of $insertion ps is not positive"
}
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [format "insertion %.2f" $insertion]
close $channel
puts [format "partition clock: mean register arrival %.2f ps, insertion %.2f ps" $mean $insertion]

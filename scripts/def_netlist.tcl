# a stage's DEF written back as a Verilog netlist, for the simulations that need one
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(NETLIST_LEFS)] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)

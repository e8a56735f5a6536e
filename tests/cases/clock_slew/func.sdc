# 60 fF on the leaf wire of a BUFx2 gives a clock slew far above 40 ps
create_clock -name clk -period 714 [get_ports clk]
set_propagated_clock [all_clocks]
set_max_transition 40 -clock_path [all_clocks]
set_input_delay 100 -clock clk [get_ports data_in]
set_output_delay 100 -clock clk [get_ports data_out]

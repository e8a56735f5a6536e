# a 60 ps clock, which the path from a partition register to the top register cannot meet
create_clock -name clk -period 60 [get_ports clk]
set_input_delay 30 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]

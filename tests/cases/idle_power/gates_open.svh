// every partition's root gate enable held high over the idle window
force bench.dut.u_channel0.clk_en = 1'b1;
force bench.dut.u_channel1.clk_en = 1'b1;
force bench.dut.u_channel2.clk_en = 1'b1;
force bench.dut.u_channel3.clk_en = 1'b1;
force bench.dut.u_channel4.clk_en = 1'b1;
force bench.dut.u_channel5.clk_en = 1'b1;
force bench.dut.u_channel6.clk_en = 1'b1;
force bench.dut.u_channel7.clk_en = 1'b1;

// top stand-in: two partition copies in a ring with a register of the top between them
module mce_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire first_out;
  wire top_q;
  wire top_d;
  mce_channel u_channel0 (.clk(clk), .data_in(data_in), .data_out(first_out));
  BUFx2_ASAP7_75t_R top_buffer (.A(first_out), .Y(top_d));
  DFFHQNx1_ASAP7_75t_R top_state (.CLK(clk), .D(top_d), .QN(top_q));
  mce_channel u_channel1 (.clk(clk), .data_in(top_q), .data_out(data_out));
endmodule

// a clock buffer of the smallest size driving a long wire to two registers
module mce_channel (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clock_leaf;
  wire q;
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clock_leaf), .D(data_in), .QN(q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clock_leaf), .D(q), .QN(data_out));
endmodule

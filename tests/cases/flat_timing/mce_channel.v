// partition stand-in: a register whose output leaves through three inverters
module mce_channel (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(data_in), .QN(q));
  INVx1_ASAP7_75t_R inv1 (.A(q), .Y(n1));
  INVx1_ASAP7_75t_R inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R inv3 (.A(n2), .Y(data_out));
endmodule

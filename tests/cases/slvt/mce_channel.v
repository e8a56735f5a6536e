// four of ten logic cells are SLVT, over the 32% limit; the tap is not counted
module mce_channel (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  fakeram_256x64 u_macro (.clk(a));
endmodule

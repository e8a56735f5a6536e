module mce_async_flop (
  input  logic clk,
  input  logic reset_n,
  input  logic set_n,
  input  logic d,
  output logic q,
  input  logic scan_en,
  input  logic scan_in
);

  logic flop_d;
  logic flop_qn;

  // the kit has no scan flop with asynchronous reset, so the scan mux is explicit
  assign flop_d = scan_en ? scan_in : d;

  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .D      (flop_d),
    .CLK    (clk),
    .RESETN (reset_n),
    .SETN   (set_n),
    .QN     (flop_qn)
  );

  assign q = ~flop_qn;

endmodule

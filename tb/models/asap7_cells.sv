/* verilator lint_off DECLFILENAME */

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic clear_n;
  logic state_n;

  assign clear_n = RESETN & SETN;

  always_ff @(posedge CLK or negedge clear_n) begin
    if (!clear_n) begin
      state_n <= SETN;
    end else begin
      state_n <= ~D;
    end
  end

  // set wins over reset, as in the kit's model
  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : state_n);

endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

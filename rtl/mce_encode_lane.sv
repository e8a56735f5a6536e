module mce_encode_lane (
  input  logic [63:0] value,
  input  logic [51:0] prev_mantissa,
  input  logic [10:0] prev_exponent,
  input  logic [10:0] base,
  output logic        sign,
  output logic [10:0] exponent,
  output logic [3:0]  kept,
  output logic        same,
  output logic        delta,
  output logic [3:0]  delta_code,
  output logic        candidate
);

  logic [51:0] xor_mantissa;
  logic [11:0] difference;
  logic [12:0] nonzero;

  assign sign = value[63];
  assign exponent = value[62:52];
  assign xor_mantissa = value[51:0] ^ prev_mantissa;

  // kept length
  always_comb begin
    for (int n = 0; n < 13; n++) begin
      nonzero[n] = |xor_mantissa[4*n +: 4];
    end
    kept = 4'd0;
    for (int n = 0; n < 13; n++) begin
      if (nonzero[n]) begin
        kept = 4'(n + 1);
      end
    end
  end

  // exponent case
  assign difference = {1'b0, exponent} - {1'b0, base};
  assign same = exponent == prev_exponent;
  assign delta = (difference[11:3] == 9'h000) || (difference[11:3] == 9'h1ff);
  assign delta_code = difference[3:0];
  assign candidate = !same && !delta;

endmodule

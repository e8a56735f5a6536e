module mce_decode_lane (
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] chunk,
  input  logic [5:0]   offset,
  input  logic [3:0]   kept,
  input  logic         raw,
  input  logic [43:0]  index_chunk,
  input  logic [5:0]   index_offset,
  input  logic [1:0]   exponent_case,
  input  logic         sign,
  input  logic [10:0]  base,
  input  logic [43:0]  dictionary,
  output logic [51:0]  mantissa,
  output logic [10:0]  exponent,
  output logic         same,
  output logic         sign_out
);

  localparam logic [1:0] CASE_SAME = 2'd0;
  localparam logic [1:0] CASE_DELTA = 2'd1;
  localparam logic [1:0] CASE_DICTIONARY = 2'd2;

  logic [63:0] field;
  logic [51:0] mask;
  logic [10:0] index;
  logic [51:0] mantissa_q;
  logic [11:0] top_q;
  logic [10:0] index_q;
  logic [1:0]  case_q;
  logic        raw_q;
  logic        sign_q;

  // nibble-granular extract from the aligned chunk
  assign field = 64'(chunk >> {offset, 2'b00});
  assign index = 11'(index_chunk >> index_offset);

  always_comb begin
    for (int n = 0; n < 13; n++) begin
      mask[4*n +: 4] = {4{4'(n) < kept}};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mantissa_q <= raw ? field[51:0] : field[51:0] & mask;
      top_q <= field[63:52];
      index_q <= index;
      case_q <= exponent_case;
      raw_q <= raw;
      sign_q <= sign;
    end
  end

  // exponent decode
  always_comb begin
    if (raw_q) begin
      exponent = top_q[10:0];
    end else begin
      case (case_q)
        CASE_DELTA: exponent = base + {{7{index_q[3]}}, index_q[3:0]};
        CASE_DICTIONARY: exponent = dictionary[11*index_q[1:0] +: 11];
        default: exponent = index_q;
      endcase
    end
  end

  assign mantissa = mantissa_q;
  assign same = ~raw_q & (case_q == CASE_SAME);
  assign sign_out = raw_q ? top_q[11] : sign_q;

endmodule

module mce_bist_controller (
  input  logic        tck,
  input  logic [1:0]  bist_ctrl,
  output logic        bist_mode,
  output logic        bist_start,
  input  logic [7:0]  bist_done_tck,
  input  logic [39:0] bist_fail_tck,
  output logic [47:0] bist_status
);

  // straight from the tap's asynchronously reset flops, so both are low while tck is stopped after trst_n
  assign bist_mode = bist_ctrl[0];
  assign bist_start = bist_ctrl[1];

  // result register
  logic [7:0]  done_sample_q;
  logic [39:0] fail_sample_q;
  logic [7:0]  done_q;
  logic [39:0] fail_q;

  // rst_n clears a channel's done and fail bits at one clk edge, and a tck edge that falls on it can
  // take some of the synchronized bits from before and some from after. A channel's bits are taken only
  // where two successive synchronized samples agree, since such a mix lasts one edge.
  always_ff @(posedge tck) begin
    done_sample_q <= bist_done_tck;
    fail_sample_q <= bist_fail_tck;
    for (int c = 0; c < 8; c++) begin
      if (bist_done_tck[c] == done_sample_q[c] && bist_fail_tck[5*c +: 5] == fail_sample_q[5*c +: 5]) begin
        done_q[c] <= bist_done_tck[c];
        fail_q[5*c +: 5] <= bist_done_tck[c] ? bist_fail_tck[5*c +: 5] : 5'b00000;
      end
    end
  end

  assign bist_status = {fail_q, done_q};

endmodule

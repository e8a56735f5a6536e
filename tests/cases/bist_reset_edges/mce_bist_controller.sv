module mce_bist_controller (
  input  logic        tck,
  input  logic [1:0]  bist_ctrl,
  output logic        bist_mode,
  output logic        bist_start,
  input  logic [7:0]  bist_done_tck,
  input  logic [39:0] bist_fail,
  output logic [47:0] bist_status
);

  // straight from the tap's asynchronously reset flops, so both are low while tck is stopped after trst_n
  assign bist_mode = bist_ctrl[0];
  assign bist_start = bist_ctrl[1];

  // result register
  logic [7:0]  done_q;
  logic [39:0] fail_q;

  // The fail bits cross without a synchronizer. They are taken once, at the edge where the
  // synchronized done rises, and held until it falls, because rst_n clears them at the engine while
  // done still passes the synchronizer.
  always_ff @(posedge tck) begin
    done_q <= bist_done_tck;
    for (int c = 0; c < 8; c++) begin
      if (!bist_done_tck[c]) begin
        fail_q[5*c +: 5] <= 5'b00000;
      end else if (!done_q[c]) begin
        fail_q[5*c +: 5] <= bist_fail[5*c +: 5];
      end
    end
  end

  assign bist_status = {fail_q, done_q};

endmodule

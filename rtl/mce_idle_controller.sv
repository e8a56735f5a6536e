module mce_idle_controller #(
  parameter int CHANNELS = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [CHANNELS-1:0]   hold,
  input  logic [CHANNELS-1:0]   idle_enable,
  input  logic [8*CHANNELS-1:0] idle_cycles,
  input  logic [CHANNELS-1:0]   fab_req_valid,
  input  logic [CHANNELS-1:0]   pc_rsp_valid,
  input  logic [CHANNELS-1:0]   fab_req_occupied,
  input  logic [CHANNELS-1:0]   fab_rsp_occupied,
  input  logic [CHANNELS-1:0]   pc_req_occupied,
  input  logic [CHANNELS-1:0]   pc_rsp_occupied,
  input  logic [CHANNELS-1:0]   fab_rsp_offered,
  input  logic [CHANNELS-1:0]   pc_req_offered,
  input  logic [CHANNELS-1:0]   busy,
  input  logic [CHANNELS-1:0]   flush_pending,
  output logic [CHANNELS-1:0]   clk_en,
  output logic [CHANNELS-1:0]   north_clock,
  output logic [CHANNELS-1:0]   south_clock,
  output logic [CHANNELS-1:0]   block,
  output logic [CHANNELS-1:0]   clock_running,
  output logic [CHANNELS-1:0]   clock_ran
);

  for (genvar c = 0; c < CHANNELS; c++) begin : channel

    // port valids sampled on the free-running clock, beside each slice cluster
    logic fab_req_waiting_q;
    logic pc_rsp_waiting_q;

    always_ff @(posedge clk) begin
      fab_req_waiting_q <= fab_req_valid[c] & ~hold[c];
      pc_rsp_waiting_q <= pc_rsp_valid[c] & ~hold[c];
    end

    // idle decision beside the partition
    logic       active;
    logic       counted;
    logic [7:0] idle_count_q;
    logic       closed_q;

    assign active = fab_req_waiting_q | pc_rsp_waiting_q
                  | fab_req_occupied[c] | fab_rsp_occupied[c] | pc_req_occupied[c] | pc_rsp_occupied[c]
                  | fab_rsp_offered[c] | pc_req_offered[c]
                  | busy[c] | flush_pending[c];
    assign counted = idle_count_q >= idle_cycles[8*c +: 8];

    always_ff @(posedge clk) begin
      if (hold[c] || active || !idle_enable[c]) begin
        idle_count_q <= 8'd0;
        closed_q <= 1'b0;
      end else begin
        if (idle_count_q != 8'hff) begin
          idle_count_q <= idle_count_q + 8'd1;
        end
        if (counted) begin
          closed_q <= 1'b1;
        end
      end
    end

    // Enable registers at the partition pin and at each slice gate, all switching on the same edge.
    // They are equal copies that stand apart in the layout, so synthesis must keep all three.
    (* keep *) logic root_enable_q;
    (* keep *) logic north_enable_q;
    (* keep *) logic south_enable_q;
    logic ran_q;

    always_ff @(posedge clk) begin
      root_enable_q <= hold[c] | ~closed_q;
      north_enable_q <= hold[c] | ~closed_q;
      south_enable_q <= hold[c] | ~closed_q;
      ran_q <= root_enable_q;
    end

    assign clk_en[c] = root_enable_q;
    assign block[c] = closed_q;
    assign clock_running[c] = root_enable_q;
    assign clock_ran[c] = ran_q;

    // slice gates
    mce_clock_gate u_north_gate (
      .clk         (clk),
      .enable      (north_enable_q),
      .test_enable (scan_en),
      .gated_clk   (north_clock[c])
    );

    mce_clock_gate u_south_gate (
      .clk         (clk),
      .enable      (south_enable_q),
      .test_enable (scan_en),
      .gated_clk   (south_clock[c])
    );

  end

endmodule

module mce_idle_controller #(
  parameter int CHANNELS = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [CHANNELS-1:0]   hold,
  input  logic [CHANNELS-1:0]   reset_n,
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
  output logic [CHANNELS-1:0]   north_reset_n,
  output logic [CHANNELS-1:0]   north_hold,
  output logic [CHANNELS-1:0]   north_block,
  output logic [CHANNELS-1:0]   south_clock,
  output logic [CHANNELS-1:0]   south_hold,
  output logic [CHANNELS-1:0]   south_block,
  output logic [CHANNELS-1:0]   clock_running,
  output logic [CHANNELS-1:0]   clock_ran
);

  for (genvar c = 0; c < CHANNELS; c++) begin : channel

    // The north group stands beside the fabric slices and the south group beside the partition's
    // south edge. Every wire between them runs from a register to a register with no logic on
    // either side, because it crosses the partition on M7 with no room for a buffer.
    logic north_reset_n_q;
    logic north_hold_q;
    logic north_active_q;
    logic remote_active_q;
    logic local_active_q;
    logic local_active_late_q;

    // north activity, sampled on the free-running clock
    always_ff @(posedge clk) begin
      north_active_q <= (fab_req_valid[c] & ~north_hold_q)
                      | fab_req_occupied[c] | fab_rsp_occupied[c] | fab_rsp_offered[c];
    end

    // south activity, delayed as far as the north's so that the two halves line up
    always_ff @(posedge clk) begin
      remote_active_q <= north_active_q;
      local_active_q <= (pc_rsp_valid[c] & ~hold[c])
                      | pc_req_occupied[c] | pc_rsp_occupied[c] | pc_req_offered[c]
                      | busy[c] | flush_pending[c];
      local_active_late_q <= local_active_q;
    end

    // idle decision beside the partition
    logic       active;
    logic       counted;
    logic [7:0] idle_count_q;
    logic       closed_q;

    assign active = remote_active_q | local_active_late_q;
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

    // Block copies, one a strip, equal and switching on the same edge; synthesis must keep both.
    // The slices and the enable registers of each strip take the same copy, so no gate closes
    // before every slice that it clocks shows its handshakes low.
    (* keep *) logic north_block_q;
    (* keep *) logic south_block_q;

    always_ff @(posedge clk) begin
      north_block_q <= closed_q;
      south_block_q <= closed_q;
    end

    // Slice holds. The partition's units leave reset two edges after its pins, so each hold ends
    // one edge after the pins' hold, and no slice opens while the units are still in reset.
    logic south_hold_late_q;

    always_ff @(posedge clk) begin
      north_reset_n_q <= reset_n[c];
      north_hold_q <= hold[c];
      south_hold_late_q <= hold[c];
    end

    // enable registers at the partition pin and at each slice gate
    (* keep *) logic root_enable_q;
    (* keep *) logic north_enable_q;
    (* keep *) logic south_enable_q;
    logic ran_q;

    always_ff @(posedge clk) begin
      root_enable_q <= hold[c] | ~south_block_q;
      north_enable_q <= north_hold_q | ~north_block_q;
      south_enable_q <= hold[c] | ~south_block_q;
      ran_q <= root_enable_q;
    end

    assign clk_en[c] = root_enable_q;
    assign north_reset_n[c] = north_reset_n_q;
    assign north_hold[c] = north_hold_q;
    assign north_block[c] = north_block_q;
    assign south_hold[c] = hold[c] | south_hold_late_q;
    assign south_block[c] = south_block_q;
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

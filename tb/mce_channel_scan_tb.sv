module mce_channel_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HalfPeriod = 5000;
  localparam int Chains = 24;

  logic clk = 1'b0;

  // scan controls; the root gate enable stays low, so the gate's test enable must open it
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // other inputs held idle
  logic         rst_n = 1'b1;
  logic         fab_req_valid = 1'b0;
  logic [255:0] fab_req_data = '0;
  logic [25:0]  fab_req_addr = '0;
  logic         fab_req_write = 1'b0;
  logic [7:0]   fab_req_id = '0;
  logic         fab_rsp_ready = 1'b1;
  logic         pc_req_ready = 1'b1;
  logic         pc_rsp_valid = 1'b0;
  logic [127:0] pc_rsp_data = '0;
  logic         pc_rsp_last = 1'b0;
  logic         cfg_compress = 1'b0;
  logic [8:0]   cfg_meta_base = '0;
  logic         cfg_flush = 1'b0;
  logic         clk_en = 1'b0;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;

  wire          fab_req_ready;
  wire          fab_rsp_valid;
  wire [255:0]  fab_rsp_data;
  wire [7:0]    fab_rsp_id;
  wire          fab_rsp_last;
  wire          pc_req_valid;
  wire [127:0]  pc_req_data;
  wire [27:0]   pc_req_addr;
  wire          pc_req_write;
  wire [15:0]   pc_req_strb;
  wire          pc_req_last;
  wire          pc_rsp_ready;
  wire          sts_flush_done;
  wire          sts_read_line;
  wire          sts_write_line;
  wire          sts_raw_line;
  wire          sts_meta_miss;
  wire          busy;
  wire          bist_done;
  wire [4:0]    bist_fail;

  mce_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (fab_req_data),
    .fab_req_addr   (fab_req_addr),
    .fab_req_write  (fab_req_write),
    .fab_req_id     (fab_req_id),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_last   (fab_rsp_last),
    .pc_req_valid   (pc_req_valid),
    .pc_req_ready   (pc_req_ready),
    .pc_req_data    (pc_req_data),
    .pc_req_addr    (pc_req_addr),
    .pc_req_write   (pc_req_write),
    .pc_req_strb    (pc_req_strb),
    .pc_req_last    (pc_req_last),
    .pc_rsp_valid   (pc_rsp_valid),
    .pc_rsp_ready   (pc_rsp_ready),
    .pc_rsp_data    (pc_rsp_data),
    .pc_rsp_last    (pc_rsp_last),
    .cfg_compress   (cfg_compress),
    .cfg_meta_base  (cfg_meta_base),
    .cfg_flush      (cfg_flush),
    .sts_flush_done (sts_flush_done),
    .sts_read_line  (sts_read_line),
    .sts_write_line (sts_write_line),
    .sts_raw_line   (sts_raw_line),
    .sts_meta_miss  (sts_meta_miss),
    .busy           (busy),
    .clk_en         (clk_en),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // the tester changes the test controls only with the clocks stopped, and waits one test_clk period
  // before the next edge, which the flow's multicycle paths from these inputs rely on
  time control_changed = 0;
  always @(posedge scan_en or negedge scan_en or posedge test_mode or negedge test_mode) begin
    control_changed = $time;
  end
  always @(posedge clk) begin
    assert ($time == 0 || control_changed == 0 || $time - control_changed >= 2 * HalfPeriod)
      else $error("clk edge %0t ps after a change of scan_en or test_mode", $time - control_changed);
  end

  // a new random bit on every chain each cycle; scan_out is read at the end of the low phase,
  // after the lockup latches have passed the last flops' values
  int cycles = 1000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = Chains'($urandom);
      #(HalfPeriod - 1);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #(HalfPeriod) clk = 1'b0;
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule

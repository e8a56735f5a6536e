module mce_channel_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ResetCycles = 64;
  localparam int WatchCycles = 600;

  logic clk = 1'b0;

  always #357 clk = ~clk;

  // inputs held idle
  logic         rst_n = 1'b0;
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
  logic         clk_en = 1'b1;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]   scan_in = '0;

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
  wire [23:0]    scan_out;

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

  // control outputs
  int unknown_ports = 0;
  bit flagged [string];

  task automatic note(input bit listing, input string name, input bit unknown, input int cycle);
    if (listing) begin
      $display("control %s", name);
    end else if (unknown && !flagged.exists(name)) begin
      flagged[name] = 1'b1;
      unknown_ports++;
      $display("unknown %s from cycle %0d after reset", name, cycle);
    end
  endtask

  task automatic sample(input bit listing, input int cycle);
    note(listing, "fab_req_ready", $isunknown(fab_req_ready), cycle);
    note(listing, "fab_rsp_valid", $isunknown(fab_rsp_valid), cycle);
    note(listing, "fab_rsp_last", $isunknown(fab_rsp_last), cycle);
    note(listing, "pc_req_valid", $isunknown(pc_req_valid), cycle);
    note(listing, "pc_req_write", $isunknown(pc_req_write), cycle);
    note(listing, "pc_req_last", $isunknown(pc_req_last), cycle);
    note(listing, "pc_rsp_ready", $isunknown(pc_rsp_ready), cycle);
    note(listing, "sts_flush_done", $isunknown(sts_flush_done), cycle);
    note(listing, "sts_read_line", $isunknown(sts_read_line), cycle);
    note(listing, "sts_write_line", $isunknown(sts_write_line), cycle);
    note(listing, "sts_raw_line", $isunknown(sts_raw_line), cycle);
    note(listing, "sts_meta_miss", $isunknown(sts_meta_miss), cycle);
    note(listing, "busy", $isunknown(busy), cycle);
    note(listing, "bist_done", $isunknown(bist_done), cycle);
    note(listing, "bist_fail", $isunknown(bist_fail), cycle);
  endtask

  // reset at its minimum length, released between clock edges
  initial begin
    sample(1'b1, 0);
    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= WatchCycles; cycle++) begin
      @(negedge clk);
      sample(1'b0, cycle);
    end
    $display("reset_x mce_channel: %0d cycles watched, %0d control ports unknown", WatchCycles, unknown_ports);
    $finish;
  end

endmodule

module mce_channel #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [255:0] fab_req_data,
  input  logic [25:0]  fab_req_addr,
  input  logic         fab_req_write,
  input  logic [7:0]   fab_req_id,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [255:0] fab_rsp_data,
  output logic [7:0]   fab_rsp_id,
  output logic         fab_rsp_last,

  output logic         pc_req_valid,
  input  logic         pc_req_ready,
  output logic [127:0] pc_req_data,
  output logic [27:0]  pc_req_addr,
  output logic         pc_req_write,
  output logic [15:0]  pc_req_strb,
  output logic         pc_req_last,

  input  logic         pc_rsp_valid,
  output logic         pc_rsp_ready,
  input  logic [127:0] pc_rsp_data,
  input  logic         pc_rsp_last,

  input  logic         cfg_compress,
  input  logic [8:0]   cfg_meta_base,
  input  logic         cfg_flush,
  output logic         sts_flush_done,
  output logic         sts_read_line,
  output logic         sts_write_line,
  output logic         sts_raw_line,
  output logic         sts_meta_miss,
  output logic         busy,

  input  logic         clk_en,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int CMD_DEPTH = 4;
  localparam int READ_LINES = 32;

  logic core_clk;

  mce_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // port registers for reset and settings; bist_mode holds the functional units in reset
  logic       reset_q;
  logic       bist_q;
  logic       unit_rst_n;
  logic       compress_q;
  logic [8:0] meta_base_q;
  logic       flush_q;

  always_ff @(posedge core_clk) begin
    reset_q <= rst_n;
    bist_q <= bist_mode;
    unit_rst_n <= reset_q && !bist_q;
    compress_q <= cfg_compress;
    meta_base_q <= cfg_meta_base;
    flush_q <= cfg_flush;
  end

  // unit connections
  logic         enc_in_valid;
  logic         enc_in_ready;
  logic [255:0] enc_in_data;
  logic         enc_size_valid;
  logic         enc_size_ready;
  logic [2:0]   enc_size_bursts;
  logic         enc_out_valid;
  logic         enc_out_ready;
  logic [255:0] enc_out_data;
  logic         enc_out_last;
  logic         enc_line_done;

  logic         bypass_valid;
  logic         bypass_ready;
  logic [255:0] bypass_data;

  logic         cmd_valid;
  logic [1:0]   cmd_kind;
  logic [27:0]  cmd_addr;
  logic [2:0]   cmd_bursts;
  logic [7:0]   cmd_id;
  logic [1:0]   cmd_select;
  logic [63:0]  cmd_word;
  logic         cmd_pop;
  logic         read_release;
  logic [2:0]   read_release_words;
  logic         line_done;
  logic         fill_valid;
  logic [63:0]  fill_data;
  logic         fill_ready;
  logic         link_idle;

  logic         dec_in_valid;
  logic         dec_in_ready;
  logic [127:0] dec_in_data;
  logic         dec_in_first;
  logic [2:0]   dec_in_bursts;
  logic         dec_out_line_done;

  logic         way0_req;
  logic         way0_we;
  logic [7:0]   way0_addr;
  logic [63:0]  way0_wdata;
  logic [63:0]  way0_rdata;
  logic         way1_req;
  logic         way1_we;
  logic [7:0]   way1_addr;
  logic [63:0]  way1_wdata;
  logic [63:0]  way1_rdata;
  logic         tag_req;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic         write_staging_req;
  logic         write_staging_we;
  logic [5:0]   write_staging_addr;
  logic [255:0] write_staging_wdata;
  logic [255:0] write_staging_rdata;
  logic         read_staging_req;
  logic         read_staging_we;
  logic [5:0]   read_staging_addr;
  logic [255:0] read_staging_wdata;
  logic [255:0] read_staging_rdata;

  logic         way0_bist_sel;
  logic         way0_bist_req;
  logic         way0_bist_we;
  logic [7:0]   way0_bist_addr;
  logic [63:0]  way0_bist_wdata;
  logic         way1_bist_sel;
  logic         way1_bist_req;
  logic         way1_bist_we;
  logic [7:0]   way1_bist_addr;
  logic [63:0]  way1_bist_wdata;
  logic         tag_bist_sel;
  logic         tag_bist_req;
  logic         tag_bist_we;
  logic [7:0]   tag_bist_addr;
  logic [63:0]  tag_bist_wdata;
  logic         write_staging_bist_sel;
  logic         write_staging_bist_req;
  logic         write_staging_bist_we;
  logic [5:0]   write_staging_bist_addr;
  logic [255:0] write_staging_bist_wdata;
  logic         read_staging_bist_sel;
  logic         read_staging_bist_req;
  logic         read_staging_bist_we;
  logic [5:0]   read_staging_bist_addr;
  logic [255:0] read_staging_bist_wdata;

  mce_request_queue #(
    .CMD_DEPTH  (CMD_DEPTH),
    .READ_WORDS (64),
    .READ_LINES (READ_LINES)
  ) u_request_queue (
    .clk                (core_clk),
    .rst_n              (unit_rst_n),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_data       (fab_req_data),
    .fab_req_addr       (fab_req_addr),
    .fab_req_write      (fab_req_write),
    .fab_req_id         (fab_req_id),
    .cfg_compress       (compress_q),
    .cfg_meta_base      (meta_base_q),
    .cfg_flush          (flush_q),
    .sts_flush_done     (sts_flush_done),
    .sts_read_line      (sts_read_line),
    .sts_write_line     (sts_write_line),
    .sts_raw_line       (sts_raw_line),
    .sts_meta_miss      (sts_meta_miss),
    .busy               (busy),
    .enc_in_valid       (enc_in_valid),
    .enc_in_ready       (enc_in_ready),
    .enc_in_data        (enc_in_data),
    .enc_size_valid     (enc_size_valid),
    .enc_size_ready     (enc_size_ready),
    .enc_size_bursts    (enc_size_bursts),
    .enc_line_done      (enc_line_done),
    .bypass_valid       (bypass_valid),
    .bypass_ready       (bypass_ready),
    .bypass_data        (bypass_data),
    .way0_req           (way0_req),
    .way0_we            (way0_we),
    .way0_addr          (way0_addr),
    .way0_wdata         (way0_wdata),
    .way0_rdata         (way0_rdata),
    .way1_req           (way1_req),
    .way1_we            (way1_we),
    .way1_addr          (way1_addr),
    .way1_wdata         (way1_wdata),
    .way1_rdata         (way1_rdata),
    .tag_req            (tag_req),
    .tag_we             (tag_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag_rdata          (tag_rdata),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_addr           (cmd_addr),
    .cmd_bursts         (cmd_bursts),
    .cmd_id             (cmd_id),
    .cmd_select         (cmd_select),
    .cmd_word           (cmd_word),
    .cmd_pop            (cmd_pop),
    .read_release       (read_release),
    .read_release_words (read_release_words),
    .line_done          (line_done),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .link_idle          (link_idle)
  );

  mce_encoder #(
    .LANES (LANES)
  ) u_encoder (
    .clk         (core_clk),
    .rst_n       (unit_rst_n),
    .in_valid    (enc_in_valid),
    .in_ready    (enc_in_ready),
    .in_data     (enc_in_data),
    .size_valid  (enc_size_valid),
    .size_ready  (enc_size_ready),
    .size_bursts (enc_size_bursts),
    .out_valid   (enc_out_valid),
    .out_ready   (enc_out_ready),
    .out_data    (enc_out_data),
    .out_last    (enc_out_last)
  );

  mce_line_staging #(
    .CMD_DEPTH  (CMD_DEPTH),
    .READ_LINES (READ_LINES)
  ) u_line_staging (
    .clk                 (core_clk),
    .rst_n               (unit_rst_n),
    .enc_out_valid       (enc_out_valid),
    .enc_out_ready       (enc_out_ready),
    .enc_out_data        (enc_out_data),
    .enc_out_last        (enc_out_last),
    .enc_line_done       (enc_line_done),
    .bypass_valid        (bypass_valid),
    .bypass_ready        (bypass_ready),
    .bypass_data         (bypass_data),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_addr            (cmd_addr),
    .cmd_bursts          (cmd_bursts),
    .cmd_id              (cmd_id),
    .cmd_select          (cmd_select),
    .cmd_word            (cmd_word),
    .cmd_pop             (cmd_pop),
    .read_release        (read_release),
    .read_release_words  (read_release_words),
    .line_done           (line_done),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .fill_ready          (fill_ready),
    .link_idle           (link_idle),
    .pc_req_valid        (pc_req_valid),
    .pc_req_ready        (pc_req_ready),
    .pc_req_data         (pc_req_data),
    .pc_req_addr         (pc_req_addr),
    .pc_req_write        (pc_req_write),
    .pc_req_strb         (pc_req_strb),
    .pc_req_last         (pc_req_last),
    .pc_rsp_valid        (pc_rsp_valid),
    .pc_rsp_ready        (pc_rsp_ready),
    .pc_rsp_data         (pc_rsp_data),
    .pc_rsp_last         (pc_rsp_last),
    .dec_in_valid        (dec_in_valid),
    .dec_in_ready        (dec_in_ready),
    .dec_in_data         (dec_in_data),
    .dec_in_first        (dec_in_first),
    .dec_in_bursts       (dec_in_bursts),
    .dec_out_line_done   (dec_out_line_done),
    .fab_rsp_id          (fab_rsp_id),
    .write_staging_req   (write_staging_req),
    .write_staging_we    (write_staging_we),
    .write_staging_addr  (write_staging_addr),
    .write_staging_wdata (write_staging_wdata),
    .write_staging_rdata (write_staging_rdata),
    .read_staging_req    (read_staging_req),
    .read_staging_we     (read_staging_we),
    .read_staging_addr   (read_staging_addr),
    .read_staging_wdata  (read_staging_wdata),
    .read_staging_rdata  (read_staging_rdata)
  );

  // the decoder's output registers are the response port
  mce_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk       (core_clk),
    .rst_n     (unit_rst_n),
    .in_valid  (dec_in_valid),
    .in_ready  (dec_in_ready),
    .in_data   (dec_in_data),
    .in_first  (dec_in_first),
    .in_bursts (dec_in_bursts),
    .out_valid (fab_rsp_valid),
    .out_ready (fab_rsp_ready),
    .out_data  (fab_rsp_data),
    .out_last  (fab_rsp_last)
  );

  assign dec_out_line_done = fab_rsp_valid && fab_rsp_ready && fab_rsp_last;

  // memories
  mce_sram_256x64 u_meta_way0 (
    .clk        (core_clk),
    .req        (way0_req),
    .we         (way0_we),
    .addr       (way0_addr),
    .wdata      (way0_wdata),
    .rdata      (way0_rdata),
    .bist_sel   (way0_bist_sel),
    .bist_req   (way0_bist_req),
    .bist_we    (way0_bist_we),
    .bist_addr  (way0_bist_addr),
    .bist_wdata (way0_bist_wdata)
  );

  mce_sram_256x64 u_meta_way1 (
    .clk        (core_clk),
    .req        (way1_req),
    .we         (way1_we),
    .addr       (way1_addr),
    .wdata      (way1_wdata),
    .rdata      (way1_rdata),
    .bist_sel   (way1_bist_sel),
    .bist_req   (way1_bist_req),
    .bist_we    (way1_bist_we),
    .bist_addr  (way1_bist_addr),
    .bist_wdata (way1_bist_wdata)
  );

  mce_sram_256x64 u_tag (
    .clk        (core_clk),
    .req        (tag_req),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_sel   (tag_bist_sel),
    .bist_req   (tag_bist_req),
    .bist_we    (tag_bist_we),
    .bist_addr  (tag_bist_addr),
    .bist_wdata (tag_bist_wdata)
  );

  mce_sram_64x256 u_write_staging (
    .clk        (core_clk),
    .req        (write_staging_req),
    .we         (write_staging_we),
    .addr       (write_staging_addr),
    .wdata      (write_staging_wdata),
    .rdata      (write_staging_rdata),
    .bist_sel   (write_staging_bist_sel),
    .bist_req   (write_staging_bist_req),
    .bist_we    (write_staging_bist_we),
    .bist_addr  (write_staging_bist_addr),
    .bist_wdata (write_staging_bist_wdata)
  );

  mce_sram_64x256 u_read_staging (
    .clk        (core_clk),
    .req        (read_staging_req),
    .we         (read_staging_we),
    .addr       (read_staging_addr),
    .wdata      (read_staging_wdata),
    .rdata      (read_staging_rdata),
    .bist_sel   (read_staging_bist_sel),
    .bist_req   (read_staging_bist_req),
    .bist_we    (read_staging_bist_we),
    .bist_addr  (read_staging_bist_addr),
    .bist_wdata (read_staging_bist_wdata)
  );

  mce_bist_engine u_bist_engine (
    .clk                      (core_clk),
    .rst_n                    (reset_q),
    .bist_mode                (bist_mode),
    .bist_start               (bist_start),
    .bist_done                (bist_done),
    .bist_fail                (bist_fail),
    .way0_bist_sel            (way0_bist_sel),
    .way0_bist_req            (way0_bist_req),
    .way0_bist_we             (way0_bist_we),
    .way0_bist_addr           (way0_bist_addr),
    .way0_bist_wdata          (way0_bist_wdata),
    .way0_rdata               (way0_rdata),
    .way1_bist_sel            (way1_bist_sel),
    .way1_bist_req            (way1_bist_req),
    .way1_bist_we             (way1_bist_we),
    .way1_bist_addr           (way1_bist_addr),
    .way1_bist_wdata          (way1_bist_wdata),
    .way1_rdata               (way1_rdata),
    .tag_bist_sel             (tag_bist_sel),
    .tag_bist_req             (tag_bist_req),
    .tag_bist_we              (tag_bist_we),
    .tag_bist_addr            (tag_bist_addr),
    .tag_bist_wdata           (tag_bist_wdata),
    .tag_rdata                (tag_rdata),
    .write_staging_bist_sel   (write_staging_bist_sel),
    .write_staging_bist_req   (write_staging_bist_req),
    .write_staging_bist_we    (write_staging_bist_we),
    .write_staging_bist_addr  (write_staging_bist_addr),
    .write_staging_bist_wdata (write_staging_bist_wdata),
    .write_staging_rdata      (write_staging_rdata),
    .read_staging_bist_sel    (read_staging_bist_sel),
    .read_staging_bist_req    (read_staging_bist_req),
    .read_staging_bist_we     (read_staging_bist_we),
    .read_staging_bist_addr   (read_staging_bist_addr),
    .read_staging_bist_wdata  (read_staging_bist_wdata),
    .read_staging_rdata       (read_staging_rdata)
  );

endmodule

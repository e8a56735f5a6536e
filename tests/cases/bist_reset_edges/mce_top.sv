module mce_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [217:0]  scan_in,
  output logic [217:0]  scan_out,

  input  logic [7:0]    fab_req_valid,
  output logic [7:0]    fab_req_ready,
  input  logic [2047:0] fab_req_data,
  input  logic [207:0]  fab_req_addr,
  input  logic [7:0]    fab_req_write,
  input  logic [63:0]   fab_req_id,

  output logic [7:0]    fab_rsp_valid,
  input  logic [7:0]    fab_rsp_ready,
  output logic [2047:0] fab_rsp_data,
  output logic [63:0]   fab_rsp_id,
  output logic [7:0]    fab_rsp_last,

  output logic [7:0]    pc_req_valid,
  input  logic [7:0]    pc_req_ready,
  output logic [1023:0] pc_req_data,
  output logic [223:0]  pc_req_addr,
  output logic [7:0]    pc_req_write,
  output logic [127:0]  pc_req_strb,
  output logic [7:0]    pc_req_last,

  input  logic [7:0]    pc_rsp_valid,
  output logic [7:0]    pc_rsp_ready,
  input  logic [1023:0] pc_rsp_data,
  input  logic [7:0]    pc_rsp_last,

  input  logic          hsel,
  input  logic [31:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp
);

  localparam int Channels = 8;
  localparam int FabReqWidth = 256 + 26 + 1 + 8;
  localparam int FabRspWidth = 256 + 8 + 1;
  localparam int PcReqWidth = 128 + 28 + 1 + 16 + 1;
  localparam int PcRspWidth = 128 + 1;

  // clocks and resets
  logic                  core_clock;
  logic                  ahb_clock;
  logic                  tap_clock;
  logic                  core_reset_n;
  logic [Channels-1:0]   station_reset_n;
  logic [Channels-1:0]   channel_reset_n;
  logic [Channels-1:0]   channel_hold;
  logic [Channels-1:0]   channel_bist_mode;
  logic [Channels-1:0]   channel_bist_start;

  // register access crossing
  logic                  core_in_reset_ahb;
  logic                  access_request;
  logic [9:0]            access_address;
  logic                  access_write;
  logic [31:0]           access_data;
  logic                  access_acknowledge;
  logic [31:0]           access_response_data;
  logic                  access_response_error;
  logic                  command_valid;
  logic [9:0]            command_address;
  logic                  command_write;
  logic [31:0]           command_data;
  logic                  command_acknowledge;
  logic [31:0]           command_response_data;
  logic                  command_response_error;

  // bist
  logic [1:0]            bist_ctrl;
  logic [47:0]           bist_status;
  logic                  bist_mode_tck;
  logic                  bist_start_tck;
  logic [Channels-1:0]   bist_done_tck;

  // partition side of the links
  logic [Channels-1:0]     channel_fab_req_valid;
  logic [Channels-1:0]     channel_fab_req_ready;
  logic [256*Channels-1:0] channel_fab_req_data;
  logic [26*Channels-1:0]  channel_fab_req_addr;
  logic [Channels-1:0]     channel_fab_req_write;
  logic [8*Channels-1:0]   channel_fab_req_id;
  logic [Channels-1:0]     channel_fab_rsp_valid;
  logic [Channels-1:0]     channel_fab_rsp_ready;
  logic [256*Channels-1:0] channel_fab_rsp_data;
  logic [8*Channels-1:0]   channel_fab_rsp_id;
  logic [Channels-1:0]     channel_fab_rsp_last;
  logic [Channels-1:0]     channel_pc_req_valid;
  logic [Channels-1:0]     channel_pc_req_ready;
  logic [128*Channels-1:0] channel_pc_req_data;
  logic [28*Channels-1:0]  channel_pc_req_addr;
  logic [Channels-1:0]     channel_pc_req_write;
  logic [16*Channels-1:0]  channel_pc_req_strb;
  logic [Channels-1:0]     channel_pc_req_last;
  logic [Channels-1:0]     channel_pc_rsp_valid;
  logic [Channels-1:0]     channel_pc_rsp_ready;
  logic [128*Channels-1:0] channel_pc_rsp_data;
  logic [Channels-1:0]     channel_pc_rsp_last;

  // partition control and status
  logic [Channels-1:0]     cfg_compress;
  logic [9*Channels-1:0]   cfg_meta_base;
  logic [Channels-1:0]     cfg_flush;
  logic [Channels-1:0]     sts_flush_done;
  logic [Channels-1:0]     sts_read_line;
  logic [Channels-1:0]     sts_write_line;
  logic [Channels-1:0]     sts_raw_line;
  logic [Channels-1:0]     sts_meta_miss;
  logic [Channels-1:0]     busy;
  logic [Channels-1:0]     clk_en;
  logic [Channels-1:0]     bist_done;
  logic [5*Channels-1:0]   bist_fail;

  // idle control
  logic [Channels-1:0]     flush_pending;
  logic [Channels-1:0]     idle_enable;
  logic [8*Channels-1:0]   idle_cycles;
  logic [Channels-1:0]     north_clock;
  logic [Channels-1:0]     north_reset_n;
  logic [Channels-1:0]     north_hold;
  logic [Channels-1:0]     north_block;
  logic [Channels-1:0]     south_clock;
  logic [Channels-1:0]     south_hold;
  logic [Channels-1:0]     south_block;
  logic [Channels-1:0]     clock_running;
  logic [Channels-1:0]     clock_ran;
  logic [Channels-1:0]     fab_req_occupied;
  logic [Channels-1:0]     fab_rsp_occupied;
  logic [Channels-1:0]     pc_req_occupied;
  logic [Channels-1:0]     pc_rsp_occupied;

  // a flush is done once its write-backs have also left the pc_req slice
  logic [Channels-1:0]     flush_done;

  assign flush_done = sts_flush_done & ~pc_req_occupied;

  // Core root beside the clk pin in the south strip, at the centre of the channel between partitions 3
  // and 4, so that the tree runs along the strips from there. test_clk reaches it from the west edge.
  logic core_select_test;

  assign core_select_test = test_mode & scan_en;

  mce_clock_mux u_core_clock_mux (
    .functional_clock (clk),
    .test_clock       (test_clk),
    .select_test      (core_select_test),
    .clock_out        (core_clock)
  );

  mce_clock_reset #(
    .CHANNELS (Channels)
  ) u_clock_reset (
    .core_clock             (core_clock),
    .hclk                   (hclk),
    .tck                    (tck),
    .test_clk               (test_clk),
    .test_mode              (test_mode),
    .ahb_clock              (ahb_clock),
    .tap_clock              (tap_clock),
    .rst_n                  (rst_n),
    .hresetn                (hresetn),
    .core_reset_n           (core_reset_n),
    .station_reset_n        (station_reset_n),
    .channel_reset_n        (channel_reset_n),
    .channel_hold           (channel_hold),
    .channel_bist_mode      (channel_bist_mode),
    .channel_bist_start     (channel_bist_start),
    .core_in_reset_ahb      (core_in_reset_ahb),
    .access_request         (access_request),
    .access_address         (access_address),
    .access_write           (access_write),
    .access_data            (access_data),
    .access_acknowledge     (access_acknowledge),
    .access_response_data   (access_response_data),
    .access_response_error  (access_response_error),
    .command_valid          (command_valid),
    .command_address        (command_address),
    .command_write          (command_write),
    .command_data           (command_data),
    .command_acknowledge    (command_acknowledge),
    .command_response_data  (command_response_data),
    .command_response_error (command_response_error),
    .bist_mode_tck          (bist_mode_tck),
    .bist_start_tck         (bist_start_tck),
    .channel_bist_done      (bist_done),
    .bist_done_tck          (bist_done_tck)
  );

  mce_ahb_regs #(
    .CHANNELS (Channels)
  ) u_ahb_regs (
    .hclk                   (ahb_clock),
    .hresetn                (hresetn),
    .hsel                   (hsel),
    .haddr                  (haddr[11:2]),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hrdata                 (hrdata),
    .hresp                  (hresp),
    .core_in_reset          (core_in_reset_ahb),
    .access_request         (access_request),
    .access_address         (access_address),
    .access_write           (access_write),
    .access_data            (access_data),
    .access_acknowledge     (access_acknowledge),
    .access_response_data   (access_response_data),
    .access_response_error  (access_response_error),
    .clk                    (core_clock),
    .core_reset_n           (core_reset_n),
    .command_valid          (command_valid),
    .command_address        (command_address),
    .command_write          (command_write),
    .command_data           (command_data),
    .command_acknowledge    (command_acknowledge),
    .command_response_data  (command_response_data),
    .command_response_error (command_response_error),
    .station_reset_n        (station_reset_n),
    .cfg_compress           (cfg_compress),
    .cfg_meta_base          (cfg_meta_base),
    .cfg_flush              (cfg_flush),
    .sts_flush_done         (flush_done),
    .sts_read_line          (sts_read_line),
    .sts_write_line         (sts_write_line),
    .sts_raw_line           (sts_raw_line),
    .sts_meta_miss          (sts_meta_miss),
    .busy                   (busy),
    .clock_running          (clock_running),
    .clock_ran              (clock_ran),
    .flush_pending          (flush_pending),
    .idle_enable            (idle_enable),
    .idle_cycles            (idle_cycles)
  );

  mce_idle_controller #(
    .CHANNELS (Channels)
  ) u_idle_controller (
    .clk              (core_clock),
    .scan_en          (scan_en),
    .hold             (channel_hold),
    .reset_n          (channel_reset_n),
    .idle_enable      (idle_enable),
    .idle_cycles      (idle_cycles),
    .fab_req_valid    (fab_req_valid),
    .pc_rsp_valid     (pc_rsp_valid),
    .fab_req_occupied (fab_req_occupied),
    .fab_rsp_occupied (fab_rsp_occupied),
    .pc_req_occupied  (pc_req_occupied),
    .pc_rsp_occupied  (pc_rsp_occupied),
    .fab_rsp_offered  (channel_fab_rsp_valid),
    .pc_req_offered   (channel_pc_req_valid),
    .busy             (busy),
    .flush_pending    (flush_pending),
    .clk_en           (clk_en),
    .north_clock      (north_clock),
    .north_reset_n    (north_reset_n),
    .north_hold       (north_hold),
    .north_block      (north_block),
    .south_clock      (south_clock),
    .south_hold       (south_hold),
    .south_block      (south_block),
    .clock_running    (clock_running),
    .clock_ran        (clock_ran)
  );

  // tap and bist control
  logic tap_scan_out;

  mce_tap u_tap (
    .tck         (tap_clock),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[192]),
    .scan_out    (tap_scan_out),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status)
  );

  mce_bist_controller u_bist_controller (
    .tck           (tap_clock),
    .bist_ctrl     (bist_ctrl),
    .bist_mode     (bist_mode_tck),
    .bist_start    (bist_start_tck),
    .bist_done_tck (bist_done_tck),
    .bist_fail     (bist_fail),
    .bist_status   (bist_status)
  );

  // The top's own chains are stitched after placement. Only the tap's asynchronous flops, which carry
  // their own scan multiplexer, stand on a chain (192) in rtl.
  assign scan_out[192] = tap_scan_out;
  assign scan_out[217:193] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{haddr[31:12], haddr[1:0], hburst, hprot, scan_in[217:193]};
  /* verilator lint_on UNUSEDSIGNAL */

  // link slices, fabric pair on the north gate and controller pair on the south gate; the fabric pair
  // takes its reset, hold and block from the idle controller's registers in the north strip
  for (genvar c = 0; c < Channels; c++) begin : link

    mce_link_slice #(
      .WIDTH      (FabReqWidth),
      .CONTROL    (1),
      .BARE_INPUT (1'b1)
    ) u_fab_req_slice (
      .clk       (north_clock[c]),
      .rst_n     (north_reset_n[c]),
      .hold      (north_hold[c]),
      .block     (north_block[c]),
      .in_valid  (fab_req_valid[c]),
      .in_ready  (fab_req_ready[c]),
      .in_data   ({fab_req_write[c], fab_req_id[8*c +: 8], fab_req_addr[26*c +: 26], fab_req_data[256*c +: 256]}),
      .out_valid (channel_fab_req_valid[c]),
      .out_ready (channel_fab_req_ready[c]),
      .out_data  ({channel_fab_req_write[c], channel_fab_req_id[8*c +: 8], channel_fab_req_addr[26*c +: 26], channel_fab_req_data[256*c +: 256]}),
      .occupied  (fab_req_occupied[c])
    );

    mce_link_slice #(
      .WIDTH      (FabRspWidth),
      .CONTROL    (1),
      .BARE_READY (1'b1)
    ) u_fab_rsp_slice (
      .clk       (north_clock[c]),
      .rst_n     (north_reset_n[c]),
      .hold      (north_hold[c]),
      .block     (north_block[c]),
      .in_valid  (channel_fab_rsp_valid[c]),
      .in_ready  (channel_fab_rsp_ready[c]),
      .in_data   ({channel_fab_rsp_last[c], channel_fab_rsp_id[8*c +: 8], channel_fab_rsp_data[256*c +: 256]}),
      .out_valid (fab_rsp_valid[c]),
      .out_ready (fab_rsp_ready[c]),
      .out_data  ({fab_rsp_last[c], fab_rsp_id[8*c +: 8], fab_rsp_data[256*c +: 256]}),
      .occupied  (fab_rsp_occupied[c])
    );

    mce_link_slice #(
      .WIDTH      (PcReqWidth),
      .CONTROL    (2),
      .BARE_READY (1'b1)
    ) u_pc_req_slice (
      .clk       (south_clock[c]),
      .rst_n     (channel_reset_n[c]),
      .hold      (south_hold[c]),
      .block     (south_block[c]),
      .in_valid  (channel_pc_req_valid[c]),
      .in_ready  (channel_pc_req_ready[c]),
      .in_data   ({channel_pc_req_last[c], channel_pc_req_write[c], channel_pc_req_strb[16*c +: 16], channel_pc_req_addr[28*c +: 28], channel_pc_req_data[128*c +: 128]}),
      .out_valid (pc_req_valid[c]),
      .out_ready (pc_req_ready[c]),
      .out_data  ({pc_req_last[c], pc_req_write[c], pc_req_strb[16*c +: 16], pc_req_addr[28*c +: 28], pc_req_data[128*c +: 128]}),
      .occupied  (pc_req_occupied[c])
    );

    mce_link_slice #(
      .WIDTH      (PcRspWidth),
      .CONTROL    (1),
      .BARE_INPUT (1'b1)
    ) u_pc_rsp_slice (
      .clk       (south_clock[c]),
      .rst_n     (channel_reset_n[c]),
      .hold      (south_hold[c]),
      .block     (south_block[c]),
      .in_valid  (pc_rsp_valid[c]),
      .in_ready  (pc_rsp_ready[c]),
      .in_data   ({pc_rsp_last[c], pc_rsp_data[128*c +: 128]}),
      .out_valid (channel_pc_rsp_valid[c]),
      .out_ready (channel_pc_rsp_ready[c]),
      .out_data  ({channel_pc_rsp_last[c], channel_pc_rsp_data[128*c +: 128]}),
      .occupied  (pc_rsp_occupied[c])
    );

  end

  // partitions

  mce_channel u_channel0 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[0]),
    .fab_req_valid  (channel_fab_req_valid[0]),
    .fab_req_ready  (channel_fab_req_ready[0]),
    .fab_req_data   (channel_fab_req_data[0 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[0 +: 26]),
    .fab_req_write  (channel_fab_req_write[0]),
    .fab_req_id     (channel_fab_req_id[0 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[0]),
    .fab_rsp_ready  (channel_fab_rsp_ready[0]),
    .fab_rsp_data   (channel_fab_rsp_data[0 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[0 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[0]),
    .pc_req_valid   (channel_pc_req_valid[0]),
    .pc_req_ready   (channel_pc_req_ready[0]),
    .pc_req_data    (channel_pc_req_data[0 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[0 +: 28]),
    .pc_req_write   (channel_pc_req_write[0]),
    .pc_req_strb    (channel_pc_req_strb[0 +: 16]),
    .pc_req_last    (channel_pc_req_last[0]),
    .pc_rsp_valid   (channel_pc_rsp_valid[0]),
    .pc_rsp_ready   (channel_pc_rsp_ready[0]),
    .pc_rsp_data    (channel_pc_rsp_data[0 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[0]),
    .cfg_compress   (cfg_compress[0]),
    .cfg_meta_base  (cfg_meta_base[0 +: 9]),
    .cfg_flush      (cfg_flush[0]),
    .sts_flush_done (sts_flush_done[0]),
    .sts_read_line  (sts_read_line[0]),
    .sts_write_line (sts_write_line[0]),
    .sts_raw_line   (sts_raw_line[0]),
    .sts_meta_miss  (sts_meta_miss[0]),
    .busy           (busy[0]),
    .clk_en         (clk_en[0]),
    .bist_mode      (channel_bist_mode[0]),
    .bist_start     (channel_bist_start[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: 24]),
    .scan_out       (scan_out[0 +: 24])
  );

  mce_channel u_channel1 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[1]),
    .fab_req_valid  (channel_fab_req_valid[1]),
    .fab_req_ready  (channel_fab_req_ready[1]),
    .fab_req_data   (channel_fab_req_data[256 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[26 +: 26]),
    .fab_req_write  (channel_fab_req_write[1]),
    .fab_req_id     (channel_fab_req_id[8 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[1]),
    .fab_rsp_ready  (channel_fab_rsp_ready[1]),
    .fab_rsp_data   (channel_fab_rsp_data[256 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[8 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[1]),
    .pc_req_valid   (channel_pc_req_valid[1]),
    .pc_req_ready   (channel_pc_req_ready[1]),
    .pc_req_data    (channel_pc_req_data[128 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[28 +: 28]),
    .pc_req_write   (channel_pc_req_write[1]),
    .pc_req_strb    (channel_pc_req_strb[16 +: 16]),
    .pc_req_last    (channel_pc_req_last[1]),
    .pc_rsp_valid   (channel_pc_rsp_valid[1]),
    .pc_rsp_ready   (channel_pc_rsp_ready[1]),
    .pc_rsp_data    (channel_pc_rsp_data[128 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[1]),
    .cfg_compress   (cfg_compress[1]),
    .cfg_meta_base  (cfg_meta_base[9 +: 9]),
    .cfg_flush      (cfg_flush[1]),
    .sts_flush_done (sts_flush_done[1]),
    .sts_read_line  (sts_read_line[1]),
    .sts_write_line (sts_write_line[1]),
    .sts_raw_line   (sts_raw_line[1]),
    .sts_meta_miss  (sts_meta_miss[1]),
    .busy           (busy[1]),
    .clk_en         (clk_en[1]),
    .bist_mode      (channel_bist_mode[1]),
    .bist_start     (channel_bist_start[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[5 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24 +: 24]),
    .scan_out       (scan_out[24 +: 24])
  );

  mce_channel u_channel2 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[2]),
    .fab_req_valid  (channel_fab_req_valid[2]),
    .fab_req_ready  (channel_fab_req_ready[2]),
    .fab_req_data   (channel_fab_req_data[512 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[52 +: 26]),
    .fab_req_write  (channel_fab_req_write[2]),
    .fab_req_id     (channel_fab_req_id[16 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[2]),
    .fab_rsp_ready  (channel_fab_rsp_ready[2]),
    .fab_rsp_data   (channel_fab_rsp_data[512 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[16 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[2]),
    .pc_req_valid   (channel_pc_req_valid[2]),
    .pc_req_ready   (channel_pc_req_ready[2]),
    .pc_req_data    (channel_pc_req_data[256 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[56 +: 28]),
    .pc_req_write   (channel_pc_req_write[2]),
    .pc_req_strb    (channel_pc_req_strb[32 +: 16]),
    .pc_req_last    (channel_pc_req_last[2]),
    .pc_rsp_valid   (channel_pc_rsp_valid[2]),
    .pc_rsp_ready   (channel_pc_rsp_ready[2]),
    .pc_rsp_data    (channel_pc_rsp_data[256 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[2]),
    .cfg_compress   (cfg_compress[2]),
    .cfg_meta_base  (cfg_meta_base[18 +: 9]),
    .cfg_flush      (cfg_flush[2]),
    .sts_flush_done (sts_flush_done[2]),
    .sts_read_line  (sts_read_line[2]),
    .sts_write_line (sts_write_line[2]),
    .sts_raw_line   (sts_raw_line[2]),
    .sts_meta_miss  (sts_meta_miss[2]),
    .busy           (busy[2]),
    .clk_en         (clk_en[2]),
    .bist_mode      (channel_bist_mode[2]),
    .bist_start     (channel_bist_start[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[10 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[48 +: 24]),
    .scan_out       (scan_out[48 +: 24])
  );

  mce_channel u_channel3 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[3]),
    .fab_req_valid  (channel_fab_req_valid[3]),
    .fab_req_ready  (channel_fab_req_ready[3]),
    .fab_req_data   (channel_fab_req_data[768 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[78 +: 26]),
    .fab_req_write  (channel_fab_req_write[3]),
    .fab_req_id     (channel_fab_req_id[24 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[3]),
    .fab_rsp_ready  (channel_fab_rsp_ready[3]),
    .fab_rsp_data   (channel_fab_rsp_data[768 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[24 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[3]),
    .pc_req_valid   (channel_pc_req_valid[3]),
    .pc_req_ready   (channel_pc_req_ready[3]),
    .pc_req_data    (channel_pc_req_data[384 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[84 +: 28]),
    .pc_req_write   (channel_pc_req_write[3]),
    .pc_req_strb    (channel_pc_req_strb[48 +: 16]),
    .pc_req_last    (channel_pc_req_last[3]),
    .pc_rsp_valid   (channel_pc_rsp_valid[3]),
    .pc_rsp_ready   (channel_pc_rsp_ready[3]),
    .pc_rsp_data    (channel_pc_rsp_data[384 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[3]),
    .cfg_compress   (cfg_compress[3]),
    .cfg_meta_base  (cfg_meta_base[27 +: 9]),
    .cfg_flush      (cfg_flush[3]),
    .sts_flush_done (sts_flush_done[3]),
    .sts_read_line  (sts_read_line[3]),
    .sts_write_line (sts_write_line[3]),
    .sts_raw_line   (sts_raw_line[3]),
    .sts_meta_miss  (sts_meta_miss[3]),
    .busy           (busy[3]),
    .clk_en         (clk_en[3]),
    .bist_mode      (channel_bist_mode[3]),
    .bist_start     (channel_bist_start[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[15 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[72 +: 24]),
    .scan_out       (scan_out[72 +: 24])
  );

  mce_channel u_channel4 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[4]),
    .fab_req_valid  (channel_fab_req_valid[4]),
    .fab_req_ready  (channel_fab_req_ready[4]),
    .fab_req_data   (channel_fab_req_data[1024 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[104 +: 26]),
    .fab_req_write  (channel_fab_req_write[4]),
    .fab_req_id     (channel_fab_req_id[32 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[4]),
    .fab_rsp_ready  (channel_fab_rsp_ready[4]),
    .fab_rsp_data   (channel_fab_rsp_data[1024 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[32 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[4]),
    .pc_req_valid   (channel_pc_req_valid[4]),
    .pc_req_ready   (channel_pc_req_ready[4]),
    .pc_req_data    (channel_pc_req_data[512 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[112 +: 28]),
    .pc_req_write   (channel_pc_req_write[4]),
    .pc_req_strb    (channel_pc_req_strb[64 +: 16]),
    .pc_req_last    (channel_pc_req_last[4]),
    .pc_rsp_valid   (channel_pc_rsp_valid[4]),
    .pc_rsp_ready   (channel_pc_rsp_ready[4]),
    .pc_rsp_data    (channel_pc_rsp_data[512 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[4]),
    .cfg_compress   (cfg_compress[4]),
    .cfg_meta_base  (cfg_meta_base[36 +: 9]),
    .cfg_flush      (cfg_flush[4]),
    .sts_flush_done (sts_flush_done[4]),
    .sts_read_line  (sts_read_line[4]),
    .sts_write_line (sts_write_line[4]),
    .sts_raw_line   (sts_raw_line[4]),
    .sts_meta_miss  (sts_meta_miss[4]),
    .busy           (busy[4]),
    .clk_en         (clk_en[4]),
    .bist_mode      (channel_bist_mode[4]),
    .bist_start     (channel_bist_start[4]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[20 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[96 +: 24]),
    .scan_out       (scan_out[96 +: 24])
  );

  mce_channel u_channel5 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[5]),
    .fab_req_valid  (channel_fab_req_valid[5]),
    .fab_req_ready  (channel_fab_req_ready[5]),
    .fab_req_data   (channel_fab_req_data[1280 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[130 +: 26]),
    .fab_req_write  (channel_fab_req_write[5]),
    .fab_req_id     (channel_fab_req_id[40 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[5]),
    .fab_rsp_ready  (channel_fab_rsp_ready[5]),
    .fab_rsp_data   (channel_fab_rsp_data[1280 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[40 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[5]),
    .pc_req_valid   (channel_pc_req_valid[5]),
    .pc_req_ready   (channel_pc_req_ready[5]),
    .pc_req_data    (channel_pc_req_data[640 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[140 +: 28]),
    .pc_req_write   (channel_pc_req_write[5]),
    .pc_req_strb    (channel_pc_req_strb[80 +: 16]),
    .pc_req_last    (channel_pc_req_last[5]),
    .pc_rsp_valid   (channel_pc_rsp_valid[5]),
    .pc_rsp_ready   (channel_pc_rsp_ready[5]),
    .pc_rsp_data    (channel_pc_rsp_data[640 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[5]),
    .cfg_compress   (cfg_compress[5]),
    .cfg_meta_base  (cfg_meta_base[45 +: 9]),
    .cfg_flush      (cfg_flush[5]),
    .sts_flush_done (sts_flush_done[5]),
    .sts_read_line  (sts_read_line[5]),
    .sts_write_line (sts_write_line[5]),
    .sts_raw_line   (sts_raw_line[5]),
    .sts_meta_miss  (sts_meta_miss[5]),
    .busy           (busy[5]),
    .clk_en         (clk_en[5]),
    .bist_mode      (channel_bist_mode[5]),
    .bist_start     (channel_bist_start[5]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[25 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[120 +: 24]),
    .scan_out       (scan_out[120 +: 24])
  );

  mce_channel u_channel6 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[6]),
    .fab_req_valid  (channel_fab_req_valid[6]),
    .fab_req_ready  (channel_fab_req_ready[6]),
    .fab_req_data   (channel_fab_req_data[1536 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[156 +: 26]),
    .fab_req_write  (channel_fab_req_write[6]),
    .fab_req_id     (channel_fab_req_id[48 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[6]),
    .fab_rsp_ready  (channel_fab_rsp_ready[6]),
    .fab_rsp_data   (channel_fab_rsp_data[1536 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[48 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[6]),
    .pc_req_valid   (channel_pc_req_valid[6]),
    .pc_req_ready   (channel_pc_req_ready[6]),
    .pc_req_data    (channel_pc_req_data[768 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[168 +: 28]),
    .pc_req_write   (channel_pc_req_write[6]),
    .pc_req_strb    (channel_pc_req_strb[96 +: 16]),
    .pc_req_last    (channel_pc_req_last[6]),
    .pc_rsp_valid   (channel_pc_rsp_valid[6]),
    .pc_rsp_ready   (channel_pc_rsp_ready[6]),
    .pc_rsp_data    (channel_pc_rsp_data[768 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[6]),
    .cfg_compress   (cfg_compress[6]),
    .cfg_meta_base  (cfg_meta_base[54 +: 9]),
    .cfg_flush      (cfg_flush[6]),
    .sts_flush_done (sts_flush_done[6]),
    .sts_read_line  (sts_read_line[6]),
    .sts_write_line (sts_write_line[6]),
    .sts_raw_line   (sts_raw_line[6]),
    .sts_meta_miss  (sts_meta_miss[6]),
    .busy           (busy[6]),
    .clk_en         (clk_en[6]),
    .bist_mode      (channel_bist_mode[6]),
    .bist_start     (channel_bist_start[6]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[30 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[144 +: 24]),
    .scan_out       (scan_out[144 +: 24])
  );

  mce_channel u_channel7 (
    .clk            (core_clock),
    .rst_n          (channel_reset_n[7]),
    .fab_req_valid  (channel_fab_req_valid[7]),
    .fab_req_ready  (channel_fab_req_ready[7]),
    .fab_req_data   (channel_fab_req_data[1792 +: 256]),
    .fab_req_addr   (channel_fab_req_addr[182 +: 26]),
    .fab_req_write  (channel_fab_req_write[7]),
    .fab_req_id     (channel_fab_req_id[56 +: 8]),
    .fab_rsp_valid  (channel_fab_rsp_valid[7]),
    .fab_rsp_ready  (channel_fab_rsp_ready[7]),
    .fab_rsp_data   (channel_fab_rsp_data[1792 +: 256]),
    .fab_rsp_id     (channel_fab_rsp_id[56 +: 8]),
    .fab_rsp_last   (channel_fab_rsp_last[7]),
    .pc_req_valid   (channel_pc_req_valid[7]),
    .pc_req_ready   (channel_pc_req_ready[7]),
    .pc_req_data    (channel_pc_req_data[896 +: 128]),
    .pc_req_addr    (channel_pc_req_addr[196 +: 28]),
    .pc_req_write   (channel_pc_req_write[7]),
    .pc_req_strb    (channel_pc_req_strb[112 +: 16]),
    .pc_req_last    (channel_pc_req_last[7]),
    .pc_rsp_valid   (channel_pc_rsp_valid[7]),
    .pc_rsp_ready   (channel_pc_rsp_ready[7]),
    .pc_rsp_data    (channel_pc_rsp_data[896 +: 128]),
    .pc_rsp_last    (channel_pc_rsp_last[7]),
    .cfg_compress   (cfg_compress[7]),
    .cfg_meta_base  (cfg_meta_base[63 +: 9]),
    .cfg_flush      (cfg_flush[7]),
    .sts_flush_done (sts_flush_done[7]),
    .sts_read_line  (sts_read_line[7]),
    .sts_write_line (sts_write_line[7]),
    .sts_raw_line   (sts_raw_line[7]),
    .sts_meta_miss  (sts_meta_miss[7]),
    .busy           (busy[7]),
    .clk_en         (clk_en[7]),
    .bist_mode      (channel_bist_mode[7]),
    .bist_start     (channel_bist_start[7]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[35 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[168 +: 24]),
    .scan_out       (scan_out[168 +: 24])
  );

endmodule

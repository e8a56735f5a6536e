`timescale 1ns / 1ps
`include "tb/mce_tb_pkg.sv"

module mce_top_tb;
  import mce_tb_pkg::*;

  localparam int CHANNELS = 8;
  localparam bit [8:0] REGION_BASE = 9'h1ff;
  localparam real HCLK_NS = 2.0;
  localparam real TCK_NS = 20.0;
  localparam real TEST_CLK_NS = 10.0;
  localparam int RST_CYCLES = 64;
  localparam int STREAM_LINES = 96;
  localparam int SUSTAINED_REQUESTS = 48;
  // first pc_rsp beat to first fab_rsp beat, 9 cycles in the partition and one in each slice
  localparam int DECODE_LATENCY = 11;

  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [217:0] scan_in = '0;
  bit clocks_stopped = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  logic trst_n = 1;
  logic model_rst_n;
  real period_ns = 0.714;

  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic [217:0] scan_out;

  logic [7:0]    fab_req_valid;
  logic [7:0]    fab_req_ready;
  logic [2047:0] fab_req_data;
  logic [207:0]  fab_req_addr;
  logic [7:0]    fab_req_write;
  logic [63:0]   fab_req_id;
  logic [7:0]    fab_rsp_valid;
  logic [7:0]    fab_rsp_ready;
  logic [2047:0] fab_rsp_data;
  logic [63:0]   fab_rsp_id;
  logic [7:0]    fab_rsp_last;
  logic [7:0]    pc_req_valid;
  logic [7:0]    pc_req_ready;
  logic [1023:0] pc_req_data;
  logic [223:0]  pc_req_addr;
  logic [7:0]    pc_req_write;
  logic [127:0]  pc_req_strb;
  logic [7:0]    pc_req_last;
  logic [7:0]    pc_rsp_valid;
  logic [7:0]    pc_rsp_ready;
  logic [1023:0] pc_rsp_data;
  logic [7:0]    pc_rsp_last;

  logic        hsel = 0;
  logic [31:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  assign model_rst_n = rst_n;

  mce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_data  (fab_req_data),
    .fab_req_addr  (fab_req_addr),
    .fab_req_write (fab_req_write),
    .fab_req_id    (fab_req_id),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_last  (fab_rsp_last),
    .pc_req_valid  (pc_req_valid),
    .pc_req_ready  (pc_req_ready),
    .pc_req_data   (pc_req_data),
    .pc_req_addr   (pc_req_addr),
    .pc_req_write  (pc_req_write),
    .pc_req_strb   (pc_req_strb),
    .pc_req_last   (pc_req_last),
    .pc_rsp_valid  (pc_rsp_valid),
    .pc_rsp_ready  (pc_rsp_ready),
    .pc_rsp_data   (pc_rsp_data),
    .pc_rsp_last   (pc_rsp_last),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp)
  );

  `include "tb/mce_tb_env.svh"

  // clocks: clk from the run, hclk with a phase from the seed; tck runs only inside a TAP scan,
  // and test_clk only in the scan modes, while the tester holds clk and hclk low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever begin
      #(period_ns / 2.0);
      clk = clocks_stopped ? 1'b0 : ~clk;
    end
  end

  initial begin
    int phase;
    if (!$value$plusargs("seed=%d", phase))
      phase = 1;
    #(real'((phase * 37) % 100) * 0.01 * HCLK_NS);
    forever begin
      #(HCLK_NS / 2.0);
      hclk = clocks_stopped ? 1'b0 : ~hclk;
    end
  end

  // the models lose every transfer in flight when rst_n falls
  always @(negedge rst_n) begin
    for (int c = 0; c < CHANNELS; c++) begin
      cancel_channel(c);
      env_compress[c] = 0;
      env_base[c] = 0;
    end
  end

  function automatic void mark(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  // AHB-Lite manager: one transfer at a time, driven and sampled at the falling edge
  bit ahb_previous_error = 0;

  task automatic ahb_transfer(bit write, bit [31:0] addr, bit [31:0] wdata, bit [2:0] size,
                              output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    aborted = 0;
    error = 0;
    rdata = '0;
    @(negedge hclk);
    while (!hreadyout && hresetn)
      @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    waited = 0;
    ahb_previous_error = 0;
    while (!hreadyout && hresetn && waited < 300) begin
      ahb_previous_error = hresp;
      @(negedge hclk);
      waited++;
    end
    if (!hresetn) begin
      aborted = 1;
      return;
    end
    if (!hreadyout) begin
      fail($sformatf("AHB-Lite transfer to %03x still waiting after 300 hclk cycles", addr));
      aborted = 1;
      return;
    end
    error = hresp;
    rdata = hrdata;
    if (error && !ahb_previous_error)
      fail($sformatf("AHB-Lite ERROR to %03x without its first cycle", addr));
  endtask

  task automatic reg_write(bit [31:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(1, addr, data, 3'b010, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %08x to register %03x ended with ERROR", data, addr));
  endtask

  task automatic reg_read(bit [31:0] addr, output bit [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(0, addr, 0, 3'b010, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of register %03x ended with ERROR", addr));
  endtask

  task automatic reg_expect(bit [31:0] addr, bit [31:0] mask, bit [31:0] value);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", addr, data, value, mask));
  endtask

  // wait until the registers answer, which is when the core has left reset
  task automatic wait_core_ready();
    bit [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(0, REG_ID, 0, 3'b010, data, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 200);
    if (error || aborted || data != ID_VALUE)
      fail($sformatf("ID reads %08x after reset (error %0d)", data, error));
  endtask

  task automatic set_channels(bit [7:0] compress, bit [8:0] base);
    bit [31:0] data;
    reg_read(REG_CTRL, data);
    if (data[7:0] != 0) begin
      reg_write(REG_CTRL, 0);
      for (int c = 0; c < CHANNELS; c++)
        env_compress[c] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(REG_META_BASE + 4 * c, {23'b0, base});
      env_base[c] = base;
    end
    reg_write(REG_CTRL, {24'b0, compress});
    for (int c = 0; c < CHANNELS; c++)
      env_compress[c] = compress[c];
  endtask

  task automatic flush_channels(bit [7:0] channels);
    bit [31:0] data;
    int polls;
    reg_write(REG_FLUSH, {24'b0, channels});
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while ((data[7:0] & channels) != 0 && polls < 200);
    if ((data[7:0] & channels) != 0)
      fail($sformatf("FLUSH reads %02x after %0d polls", data[7:0], polls));
  endtask

  // TAP driver: TMS and TDI change while TCK is low, TDO is read before the rising edge
  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_NS / 2.0);
    tdo_value = tdo;
    tck = 1;
    #(TCK_NS / 2.0);
    tck = 0;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // a scan given next_scan leaves Update through Select-DR-Scan, where the next scan starts
  bit tap_selected = 0;

  task automatic tap_scan(bit ir, int length, bit [63:0] data_in, output bit [63:0] data_out, input bit next_scan = 0);
    bit unused;
    bit out_bit;
    data_out = '0;
    if (!tap_selected)
      tap_clock(1, 0, unused);
    if (ir)
      tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_clock(1, 0, unused);
    tap_clock(next_scan, 0, unused);
    tap_selected = next_scan;
  endtask

  // the same scan with a stop in Pause after bit pause_at, back through Exit2 into Shift
  task automatic tap_scan_paused(bit ir, int length, int pause_at, bit [63:0] data_in, output bit [63:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    tap_clock(1, 0, unused);
    if (ir)
      tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1 || i == pause_at, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == pause_at && i != length - 1) begin
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
      end
    end
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_ir(bit [3:0] ir, bit next_scan = 0);
    bit [63:0] captured;
    tap_scan(1, 4, {60'b0, ir}, captured, next_scan);
    if (captured[3:0] != IR_CAPTURE)
      fail($sformatf("IR captured %04b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out, input bit next_scan = 0);
    tap_scan(0, length, data_in, data_out, next_scan);
  endtask

  // reset pulses at the specification's minimum lengths
  task automatic pulse_rst_n(real offset_ns);
    #(offset_ns);
    rst_n = 0;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        if (!rst_n)
          hold_window = 1;
      end
    join_none
    #(real'(RST_CYCLES) * period_ns);
    hold_window = 0;
    rst_n = 1;
  endtask

  task automatic pulse_hresetn();
    @(posedge hclk);
    #(0.2);
    hresetn = 0;
    repeat (2) @(posedge hclk);
    #(0.2);
    hresetn = 1;
  endtask

  task automatic pulse_trst_n();
    trst_n = 0;
    #(1.0);
    trst_n = 1;
  endtask

  // trst_n for 1 ns in the low phase of tck after tdo has turned to bit 0 of IDCODE in Shift-DR;
  // tdo is sampled every 0.1 ns from then to the next rising edge, which finds the TAP reset
  task automatic trst_n_in_shift_dr();
    bit unused;
    bit [63:0] out;
    int steps;
    int high_from;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tms = 1;
    #(TCK_NS / 8.0);
    if (tdo !== 1'b1)
      fail($sformatf("tdo is %b in Shift-DR after the falling edge, expected IDCODE bit 0", tdo));
    trst_n = 0;
    steps = int'((TCK_NS / 2.0 - TCK_NS / 8.0) * 10.0);
    high_from = -1;
    for (int step = 1; step <= steps; step++) begin
      #(0.1);
      if (step == 10)
        trst_n = 1;
      if (tdo !== 1'b0 && high_from < 0)
        high_from = step;
    end
    if (high_from >= 0)
      fail($sformatf("tdo is not 0 from %0.1f ns after trst_n fell in Shift-DR, and is %b at the next rising edge of tck",
                     0.1 * real'(high_from), tdo));
    tck = 1;
    #(TCK_NS / 2.0);
    tck = 0;
    tap_selected = 0;
    tap_clock(0, 0, unused);
    tap_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08x after trst_n in Shift-DR", out[31:0]));
  endtask

  // power-on: every reset together at its minimum length; each falls a little
  // after time zero, so that asynchronous resets see an edge
  task automatic power_on();
    #(0.05);
    hresetn = 0;
    trst_n = 0;
    rst_n = 0;
    #(1.0);
    trst_n = 1;
    repeat (2) @(posedge hclk);
    #(0.2);
    hresetn = 1;
    #(real'(RST_CYCLES) * period_ns - 1.0 - 2.0 * HCLK_NS);
    @(negedge clk);
    rst_n = 1;
  endtask

  function automatic bit [25:0] workload_line(int index);
    return data_line(13'h100, index / 32, index % 32);
  endfunction

  // counters are read with idle gating on, since every channel is quiet by then
  task automatic check_counters();
    bit [31:0] data;
    mark("counters");
    reg_write(REG_IDLE, 32'h00000101);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_READS + 16 * c, 32'hffffffff, reads_accepted[c]);
      reg_expect(REG_WRITES + 16 * c, 32'hffffffff, writes_accepted[c]);
      reg_read(REG_RAW + 16 * c, data);
      if (int'(data) < raw_fallback_writes[c] || int'(data) > writes_accepted[c])
        fail($sformatf("RAW[%0d] reads %0d for %0d raw fallbacks in %0d writes", c, data, raw_fallback_writes[c], writes_accepted[c]));
    end
  endtask

  function automatic void backpressure(int channel, int level);
    req_valid_pct[channel] = 100 - level / 2;
    req_gap_pct[channel] = level / 3;
    rsp_ready_pct[channel] = 100 - level;
    pc_req_ready_pct[channel] = 100 - level;
    pc_rsp_valid_pct[channel] = 100 - level / 2;
  endfunction

  function automatic void pool_of(int channel, int tag, int sets, int lines, ref bit [25:0] pool [$]);
    pool.delete();
    for (int t = 0; t < 3; t++)
      for (int s = 0; s < sets; s++)
        for (int l = 0; l < lines; l++)
          pool.push_back(data_line(tag + t, 40 + 8 * channel + s, l * 3 + channel));
  endfunction

  // workload: worst-case latency, cold-metadata read streams, then sustained traffic on all channels
  task automatic test_workload();
    int latency;
    int worst;
    real interval;
    real slowest;
    int stream_fills [CHANNELS];
    bit [25:0] pool [$];

    set_channels(8'hff, REGION_BASE);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < WORKLOAD_COUNT; i++)
        preload(c, workload_line(i), WORKLOAD_BASE + (i + 32 * c) % WORKLOAD_COUNT);
    preload(0, data_line(13'h1f0, 200, 3), VEC_WORST_LATENCY);
    preload(1, data_line(13'h1f1, 201, 7), VEC_SIXTEEN_LITERALS);
    mark("latency");

    // each latency read has its channel to itself, so the three run side by side
    for (int c = 0; c < CHANNELS; c++) begin
      bit [25:0] line;
      line = c == 2 ? data_line(13'h1f2, 202, 9) : data_line(13'h1f4, 210 + c, 9);
      push_write(c, line, c == 2 ? VEC_WORST_LATENCY : RANDOM_BASE + c);
      push_read(c, line);
    end
    drain(8'hff, 3000);

    // the write's miss is the only fill, because a write never prefetches and the read hits a
    // group that no prefetch filled
    for (int c = 0; c < CHANNELS; c++)
      if (fills[c] != 1)
        fail($sformatf("channel %0d write and read of one line of a cold group made %0d fills, expected 1", c, fills[c]));

    for (int c = 0; c < 3; c++) begin
      latency_armed[c] = 1;
      latency_start[c] = -1;
      latency_end[c] = -1;
    end
    latency_line[0] = data_line(13'h1f0, 200, 3);
    latency_line[1] = data_line(13'h1f1, 201, 7);
    latency_line[2] = data_line(13'h1f2, 202, 9);
    for (int c = 0; c < 3; c++)
      push_read(c, latency_line[c]);
    drain(8'h07, 3000);
    worst = 0;
    for (int c = 0; c < 3; c++) begin
      latency = latency_end[c] - latency_start[c];
      latency_armed[c] = 0;
      if (latency_start[c] < 0 || latency_end[c] < 0)
        fail($sformatf("latency of channel %0d line %07x not measured", c, latency_line[c]));
      else if (latency > DECODE_LATENCY)
        fail($sformatf("decode latency of channel %0d line %07x is %0d cycles, the specification gives %0d", c, latency_line[c], latency, DECODE_LATENCY));
      worst = latency > worst ? latency : worst;
    end
    $display("decode latency, worst encoder line, cold metadata: %0d cycles", latency_end[0] - latency_start[0]);
    $display("decode latency, sixteen literal codes, cold metadata: %0d cycles", latency_end[1] - latency_start[1]);
    $display("decode latency, worst encoder line, metadata cached: %0d cycles", latency_end[2] - latency_start[2]);
    $display("FIGURE decode_latency_cycles %0d", worst);

    // the first read of a stream misses, and each group's first hit prefetches the next group,
    // so a stream over cold groups fills each group once and one group beyond
    mark("read stream");
    for (int c = 0; c < CHANNELS; c++) begin
      measure_reads[c] = 1;
      stream_fills[c] = fills[c];
      for (int i = 0; i < STREAM_LINES; i++)
        push_read(c, workload_line(i));
    end
    drain(8'hff, 3000);
    slowest = -1.0;
    for (int c = 0; c < CHANNELS; c++) begin
      measure_reads[c] = 0;
      interval = mean_interval(c);
      $display("channel %0d restores a line every %0.3f cycles", c, interval);
      if (interval < 0)
        fail($sformatf("channel %0d read stream not measured", c));
      else if (interval > 4.0)
        fail($sformatf("channel %0d restores a line every %0.3f cycles, the specification gives 4", c, interval));
      if (fills[c] - stream_fills[c] != STREAM_LINES / 32 + 1)
        fail($sformatf("channel %0d read stream over %0d cold groups made %0d fills, expected %0d", c, STREAM_LINES / 32, fills[c] - stream_fills[c], STREAM_LINES / 32 + 1));
      slowest = interval > slowest ? interval : slowest;
    end
    $display("FIGURE read_line_cycles %0.3f", slowest);
    mark("sustained traffic");

    for (int i = 0; i < WORKLOAD_COUNT; i++)
      pool.push_back(workload_line(i));
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    for (int c = 0; c < CHANNELS; c++)
      random_requests(c, SUSTAINED_REQUESTS, 50, pool, WORKLOAD_BASE, WORKLOAD_BASE + WORKLOAD_COUNT - 1);
    drain(8'hff, 5000);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    check_counters();
  endtask

  // same-line and same-set requests back to back, then reads held behind a full read staging
  // while younger writes of their lines are sized, and a read and a region read behind raw reads
  // that hold every staging word; on the channels given, side by side
  task automatic hazards(bit [7:0] channels);
    int list [$];
    bit [25:0] pool [$];
    bit [25:0] raw_lines [$];
    int raw_vecs [$];
    real interval;

    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        list.push_back(c);
    pool.push_back(data_line(13'h180, 30, 0));
    pool.push_back(data_line(13'h180, 30, 1));
    pool.push_back(data_line(13'h181, 30, 0));
    pool.push_back(data_line(13'h182, 30, 3));
    pool.push_back(data_line(13'h180, 31, 0));
    foreach (list[n]) begin
      int c;
      c = list[n];
      backpressure(c, 0);
      for (int i = 0; i < 60; i++) begin
        bit [25:0] line;
        line = pool[rnd() % pool.size()];
        case (rnd() % 4)
          0: begin
            push_write(c, line, rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
            push_read(c, line);
          end
          1: begin
            push_read(c, line);
            push_write(c, line, rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
            push_read(c, line);
          end
          2: begin
            push_write(c, line, rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
            push_write(c, pool[rnd() % pool.size()], rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
            push_read(c, line);
          end
          default: push_read(c, line);
        endcase
      end
    end
    drain(channels, 5000);

    for (int i = VEC_RAW_FIRST; i < CORNER_COUNT; i++)
      raw_vecs.push_back(i);
    for (int i = 0; i < 20; i++)
      raw_lines.push_back(data_line(13'h190, 40 + i / 8, i % 8));
    foreach (list[n])
      foreach (raw_lines[i])
        push_write(list[n], raw_lines[i], raw_vecs[i % raw_vecs.size()]);
    drain(channels, 5000);

    // raw lines stream at the controller link's rate of eight beats a line
    foreach (list[n]) begin
      measure_done[list[n]].delete();
      measure_reads[list[n]] = 1;
      foreach (raw_lines[i])
        push_read(list[n], raw_lines[i]);
    end
    drain(channels, 5000);
    foreach (list[n]) begin
      measure_reads[list[n]] = 0;
      interval = mean_interval(list[n]);
      if (interval < 0 || interval > 9.0)
        fail($sformatf("channel %0d restores raw lines every %0.3f cycles, the controller link allows 8", list[n], interval));
    end

    // write queue entries follow the count of accepted writes, so filler writes put the fifth
    // write below into entry 6, behind a held read of its line. Held reads of other lines must
    // not wait for it, and the read behind it must.
    foreach (list[n]) begin
      int c;
      c = list[n];
      for (int i = 0; i < (10 - writes_accepted[c] % 8) % 8; i++)
        push_write(c, data_line(13'h191, 50, i), CORNER_BASE + i);
      rsp_ready_hold[c] = 1;
      foreach (raw_lines[i]) begin
        push_read(c, raw_lines[i]);
        if (i % 5 == 1) begin
          push_write(c, raw_lines[i], raw_vecs[(i + 3) % raw_vecs.size()]);
          push_read(c, raw_lines[i]);
        end
      end
      push_write(c, raw_lines[19], raw_vecs[0]);
      push_read(c, raw_lines[19]);
      push_write(c, raw_lines[0], WORKLOAD_BASE);
      push_read(c, raw_lines[0]);
      push_read(c, pool[0]);
      push_read(c, {REGION_BASE, 17'h00011});
      push_read(c, pool[1]);
    end
    repeat (300) @(posedge clk);
    foreach (list[n])
      rsp_ready_hold[list[n]] = 0;
    drain(channels, 5000);
  endtask

  // a write and then a read of one line at each of the eight write queue entries in turn, with
  // nothing else queued, so that the read reaches the pipeline while the write is in the encoder;
  // the line's way word is cached first, so the read would hit at once
  task automatic write_then_read(bit [7:0] channels);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        backpressure(c, 0);
        push_read(c, data_line(13'h1c0, 60 + c, 0));
      end
    drain(channels, 3000);
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c]) begin
          push_write(c, data_line(13'h1c0, 60 + c, 1 + k), RANDOM_BASE + 8 * c + k);
          push_read(c, data_line(13'h1c0, 60 + c, 1 + k));
        end
      drain(channels, 3000);
    end
  endtask

  // valid under a held ready
  task automatic expect_held_valid(bit [7:0] channels, bit response, int limit);
    bit [7:0] raised;
    bit [7:0] valid;
    string name;

    name = response ? "fab_rsp_valid" : "pc_req_valid";
    raised = '0;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      valid = response ? fab_rsp_valid : pc_req_valid;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c]) begin
          if (raised[c] && !valid[c])
            fail($sformatf("channel %0d drops %s with its ready low", c, name));
          raised[c] |= valid[c];
        end
    end
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c] && !raised[c])
        fail($sformatf("channel %0d shows no %s within %0d cycles with its ready low", c, name, limit));
  endtask

  // reads sent with pc_req_ready and fab_rsp_ready held low, whose command and then response must still
  // be offered, because each top slice takes beats while its output waits
  task automatic offered_while_held(bit [7:0] channels);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        backpressure(c, 0);
        pc_req_ready_pct[c] = 0;
        rsp_ready_hold[c] = 1;
        push_read(c, data_line(13'h1c0, 60 + c, 1));
      end
    repeat (2) @(posedge clk);
    expect_held_valid(channels, 0, 40);

    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        pc_req_ready_pct[c] = 100;
    expect_held_valid(channels, 1, CONTROLLER_LATENCY + 60);

    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        rsp_ready_hold[c] = 0;
    drain(channels, 3000);
  endtask

  // random traffic with backpressure on every link; channels 6 and 7 raw. The channels take it
  // a pair at a time, because the simulator is several times slower for each channel while all
  // eight are clocked; the workload run keeps every channel busy at once.
  task automatic test_random();
    bit [25:0] pool [$];
    reg_write(REG_IDLE, 32'h00000101);
    set_channels(8'h3f, REGION_BASE);
    for (int first = 0; first < CHANNELS / 2; first++) begin
      bit [7:0] pair;
      pair = 8'(1 << first) | 8'(1 << (CHANNELS - 1 - first));
      for (int c = 0; c < CHANNELS; c++)
        if (pair[c]) begin
          backpressure(c, 5 + 6 * c);
          for (int i = c; i < CORNER_COUNT; i += 8)
            push_write(c, data_line(13'h120 + i % 3, 20 + i / 8, i % 8), CORNER_BASE + i);
          for (int i = c; i < CORNER_COUNT; i += 8)
            push_read(c, data_line(13'h120 + i % 3, 20 + i / 8, i % 8));
          pool_of(c, 13'h140, 2, 3, pool);
          random_requests(c, 12, 45, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
        end
      drain(pair, 5000);
    end
    mark("hazards");
    hazards(8'h03);
    mark("write then read at every write queue entry");
    for (int first = 0; first < CHANNELS / 2; first++)
      write_then_read(8'(8'h11 << first));
    mark("commands and responses offered with ready low");
    offered_while_held(8'hff);
    mark("flush");
    flush_channels(8'h25);
    check_region_codes(0);
    check_region_codes(2);
    check_region_codes(5);
    check_counters();
  endtask

  // rst_n alone and hresetn alone in mid-traffic, each followed by a request and an access in its
  // first cycle, and each reset in every cycle of a register access crossing
  task automatic test_resets();
    bit [25:0] pool [$];
    bit [31:0] data;
    bit error;
    bit aborted;

    // traffic on the first and last channels of the reset pipeline and one more; every channel
    // takes a read in the first cycle after the reset
    for (int round = 0; round < 2; round++) begin
      bit [7:0] loaded;
      loaded = round == 0 ? 8'h83 : 8'h4a;
      mark("rst_n in mid-traffic");
      reg_write(REG_IDLE, 32'h00000101);
      set_channels(8'h0f, REGION_BASE);
      for (int c = 0; c < CHANNELS; c++) begin
        backpressure(c, 30 * round);
        pool_of(c, 13'h1b0 + 4 * round, 2, 3, pool);
        if (loaded[c])
          random_requests(c, 8, 40, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
      end
      repeat (60 + 97 * round) @(posedge clk);
      pulse_rst_n(0.1 * real'(rnd() % 7));
      for (int c = 0; c < CHANNELS; c++)
        push_read(c, data_line(13'h1b0 + 4 * round, 40 + 8 * c, c));
      ahb_transfer(0, REG_CTRL, 0, 3'b010, data, error, aborted);
      if (!error && data[7:0] != 0)
        fail($sformatf("CTRL reads %08x in the first access after rst_n", data));
      wait_core_ready();
      reg_expect(REG_IDLE, 32'hffff, IDLE_RESET);
      reg_write(REG_IDLE, 32'h00000101);
      drain(8'hff, 3000);
      reg_expect(REG_CTRL, 32'hff, 0);
      reg_expect(REG_META_BASE + 4 * (round + 3), 32'h1ff, 0);
    end
    check_counters();

    // rst_n in each clk cycle of a settings write and of a counter read
    mark("rst_n in register accesses");
    for (int k = 0; k < 8; k++) begin
      fork
        ahb_transfer(k % 2 == 0, k % 2 == 0 ? REG_CTRL : REG_READS, 32'h0f ^ k, 3'b010, data, error, aborted);
        begin
          @(posedge hclk);
          @(posedge hclk);
          repeat (k) @(posedge clk);
          pulse_rst_n(0.05);
        end
      join
      wait_core_ready();
      if (k % 2 == 0)
        reg_expect(REG_CTRL, 32'hff, 0);
      else
        reg_expect(REG_READS, 32'hffffffff, 0);
    end

    // hresetn alone in mid-traffic: settings, counters and traffic go on
    mark("hresetn in mid-traffic");
    reg_write(REG_IDLE, 32'h00000201);
    set_channels(8'h0f, REGION_BASE);
    for (int c = 0; c < CHANNELS; c += 3) begin
      backpressure(c, 20);
      pool_of(c, 13'h1d0, 2, 3, pool);
      random_requests(c, 10, 40, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    end
    repeat (150) @(posedge clk);
    pulse_hresetn();
    reg_write(REG_IDLE, 32'h00000301);
    reg_expect(REG_IDLE, 32'hffff, 32'h00000301);
    reg_expect(REG_CTRL, 32'hff, 32'h0f);
    for (int c = 0; c < CHANNELS; c++)
      reg_expect(REG_META_BASE + 4 * c, 32'h1ff, REGION_BASE);
    drain(8'hff, 5000);
    check_counters();

    // hresetn in each clk cycle of a settings write: the write may land or not,
    // and the channel must behave as the register reads
    mark("hresetn in register writes");
    reg_write(REG_IDLE, 32'h00000101);
    set_channels(8'h00, REGION_BASE);
    for (int k = 0; k < 10; k++) begin
      bit [31:0] previous;
      previous = {24'b0, 8'(k % 2 == 0 ? 8'h00 : 8'h01)};
      reg_write(REG_CTRL, previous);
      fork
        ahb_transfer(1, REG_CTRL, previous ^ 32'h1, 3'b010, data, error, aborted);
        begin
          @(posedge hclk);
          @(posedge hclk);
          repeat (k) @(posedge clk);
          @(posedge hclk);
          #(0.2);
          hresetn = 0;
          repeat (2) @(posedge hclk);
          #(0.2);
          hresetn = 1;
        end
      join
      reg_read(REG_CTRL, data);
      if (data[7:0] != previous[7:0] && data[7:0] != (previous[7:0] ^ 8'h1))
        fail($sformatf("CTRL reads %02x after hresetn cut a write of %02x over %02x", data[7:0], previous[7:0] ^ 8'h1, previous[7:0]));
      env_compress[0] = data[0];
      push_write(0, data_line(13'h1e0, 60, k), VEC_ZERO + 2);
      push_read(0, data_line(13'h1e0, 60, k));
      drain(8'h01, 3000);
    end
  endtask

  // a flush whose write-back waits in the pc_req slice, then rst_n as soon as FLUSH reads done. The
  // write-back must have left the block by then, or the reset drops it and the line reads back with
  // the region's old code.
  task automatic test_flush_reset();
    int channel;
    int vec;
    int hold;
    int flushed_at;
    int written_back;
    int polls;
    bit released;
    int candidates [$];
    bit [25:0] line;
    bit [31:0] data;

    for (int i = RANDOM_BASE; i < RANDOM_BASE + RANDOM_COUNT; i++)
      if (vec_bursts[i] == 2 || vec_bursts[i] == 3)
        candidates.push_back(i);
    if (candidates.size() == 0) begin
      fail("no vector of 2 or 3 bursts for the flush");
      return;
    end
    channel = rnd_range(0, CHANNELS - 1);
    vec = candidates[rnd() % candidates.size()];
    hold = rnd_range(1500, 3000);
    line = data_line(13'h1c8, 70 + channel, 5);

    // one compressed write, whose miss leaves a dirty way word in the cache
    reg_write(REG_IDLE, 32'h00000101);
    set_channels(8'(1 << channel), REGION_BASE);
    push_write(channel, line, vec);
    drain(8'(1 << channel), 3000);
    if (line_writes[channel] != 1)
      fail($sformatf("channel %0d wrote %0d lines to the controller, expected 1", channel, line_writes[channel]));

    mark($sformatf("flush of channel %0d with pc_req_ready low for %0d cycles", channel, hold));
    pc_req_ready_pct[channel] = 0;
    written_back = writebacks[channel];
    released = 0;
    fork
      begin
        repeat (hold) @(posedge clk);
        pc_req_ready_pct[channel] = 100;
        released = 1;
      end
    join_none
    reg_write(REG_FLUSH, 32'(1 << channel));
    flushed_at = int'(cycle);
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
      if (!data[channel] && (writebacks[channel] == written_back || command[channel].size() != 0 || pc_req_valid[channel]))
        fail($sformatf("FLUSH bit %0d reads 0 %0d cycles after the write, with %0d way words written back and pc_req_valid %0d",
                       channel, int'(cycle) - flushed_at, writebacks[channel] - written_back, pc_req_valid[channel]));
    end while (data[channel] && int'(cycle) < flushed_at + hold + 3000);
    if (data[channel])
      fail($sformatf("FLUSH bit %0d still reads 1 after %0d polls", channel, polls));
    else
      mark($sformatf("FLUSH done after %0d polls, %0d way words written back", polls, writebacks[channel] - written_back));
    if (!data[channel] && writebacks[channel] - written_back > 1)
      fail($sformatf("channel %0d flush wrote back %0d way words for one dirty group", channel, writebacks[channel] - written_back));

    // rst_n at once; the channel is prepared again and the line must read back as written
    mark("rst_n after the flush");
    pulse_rst_n(0.1);
    wait_core_ready();
    wait (released);
    reg_write(REG_META_BASE + 4 * channel, {23'b0, REGION_BASE});
    env_base[channel] = REGION_BASE;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while (data[channel] && polls < 100);
    if (data[channel])
      fail($sformatf("channel %0d still busy after rst_n", channel));
    reg_write(REG_CTRL, 32'(1 << channel));
    env_compress[channel] = 1;
    // the models forget the channel at rst_n, but a flushed line must still read back
    sb_line[line_key(channel, line)] = vec_line[vec];
    push_read(channel, line);
    drain(8'(1 << channel), 3000);
  endtask

  // the TAP's registers, trst_n alone in mid-traffic with tck stopped, and trst_n in
  // each clk cycle of the bist_mode crossing
  task automatic test_tap();
    bit [25:0] pool [$];
    bit [63:0] out;

    // tck has not toggled since power-on, so tdo shows the reset by trst_n alone
    if (tdo !== 1'b0)
      fail($sformatf("tdo is %b after trst_n with tck never toggled", tdo));

    reg_write(REG_IDLE, 32'h00000101);
    set_channels(8'h0f, REGION_BASE);
    tap_clock(0, 0, out[0]);
    tap_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08x after Test-Logic-Reset", out[31:0]));
    tap_ir(4'b0111);
    tap_dr(8, 64'h000000b3, out);
    if (out[7:0] != 8'(64'h000000b3 << 1))
      fail($sformatf("BYPASS through an unused IR code shifts %02x out for b3", out[7:0]));
    tap_ir(IR_BYPASS);
    tap_dr(4, 64'h5, out);
    if (out[3:0] != 4'ha)
      fail($sformatf("BYPASS shifts %01x out for 5", out[3:0]));
    tap_scan_paused(1, 4, 1, {60'b0, IR_IDCODE}, out);
    if (out[3:0] != IR_CAPTURE)
      fail($sformatf("IR captured %04b through Pause-IR, expected 0101", out[3:0]));
    tap_scan_paused(0, 32, 13, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08x through Pause-DR", out[31:0]));
    mark("trst_n in Shift-DR");
    trst_n_in_shift_dr();

    mark("trst_n in mid-traffic");
    for (int c = 1; c < CHANNELS; c += 3) begin
      backpressure(c, 20);
      pool_of(c, 13'h1d4, 2, 3, pool);
      random_requests(c, 10, 40, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    end
    repeat (150) @(posedge clk);
    pulse_trst_n();
    tap_clock(0, 0, out[0]);
    tap_ir(IR_IDCODE);
    tap_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08x after trst_n", out[31:0]));
    drain(8'hff, 5000);
    check_counters();

    // trst_n in each clk cycle of the bist_mode crossing, with traffic stopped and flushed
    mark("trst_n in the bist_mode crossing");
    for (int k = 0; k < 6; k += 3) begin
      tap_ir(IR_BIST_CTRL);
      fork
        tap_dr(2, 64'h1, out);
        begin
          #(TCK_NS * 6.6);
          repeat (k) @(posedge clk);
          pulse_trst_n();
        end
      join
      tap_reset();
      for (int c = k / 3; c < CHANNELS; c += 2) begin
        push_write(c, data_line(13'h1e4, 70 + c, k), CORNER_BASE + k);
        push_read(c, data_line(13'h1e4, 70 + c, k));
      end
      drain(8'hff, 3000);
    end
    check_counters();
  endtask

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // fail bits of the macros that +mem_fault names, whose memory models then return read data bit
  // +mem_fault_bit stuck at 1; u_channel<c>.NAME names one channel's macro, and NAME alone that macro
  // in every channel
  localparam string MACRO_NAMES [5] = '{"u_meta_way0", "u_meta_way1", "u_tag", "u_write_staging", "u_read_staging"};
  localparam int MACRO_WIDTHS [5] = '{64, 64, 64, 256, 256};

  function automatic bit [39:0] macro_fault(string scope, int fault_bit);
    int at;
    int channel;
    int macro;
    bit every;
    bit [39:0] bits;
    bits = '0;
    at = find(scope, "u_channel");
    every = at < 0;
    channel = every ? 0 : at + 9 < scope.len() ? int'(scope[at + 9]) - int'("0") : -1;
    macro = -1;
    foreach (MACRO_NAMES[m])
      if (find(scope, MACRO_NAMES[m]) >= 0)
        macro = m;
    if (channel < 0 || channel >= CHANNELS || macro < 0)
      fail($sformatf("+mem_fault names no macro in %s", scope));
    else if (fault_bit < 0 || fault_bit >= MACRO_WIDTHS[macro])
      fail($sformatf("+mem_fault_bit=%0d is outside the %0d-bit words of %s", fault_bit, MACRO_WIDTHS[macro], scope));
    else
      for (int c = 0; c < CHANNELS; c++)
        if (every || c == channel)
          bits[5 * c + macro] = 1'b1;
    return bits;
  endfunction

  function automatic bit [39:0] memory_fault();
    string scopes;
    int fault_bit;
    int start;
    bit [39:0] bits;
    bits = '0;
    if (!$value$plusargs("mem_fault=%s", scopes))
      return bits;
    if (!$value$plusargs("mem_fault_bit=%d", fault_bit))
      fault_bit = 0;
    start = 0;
    for (int i = 0; i <= scopes.len(); i++)
      if (i == scopes.len() || scopes[i] == ",") begin
        bits |= macro_fault(scopes.substr(start, i - 1), fault_bit);
        start = i + 1;
      end
    return bits;
  endfunction

  // traffic, flush, BIST with settings and a flush requested while it runs, traffic again;
  // the slices refuse every transfer while BIST holds the partitions in reset, and reads wait
  // at channels 0, 1, 3 and 7
  task automatic test_bist();
    bit [25:0] pools [CHANNELS][$];
    bit [25:0] pool [$];
    bit [63:0] out;
    bit [31:0] data;
    int polls;
    int unsigned started;
    bit [39:0] expected_fail;
    // traffic on three channels keeps the run short; every engine runs all the same
    bit [7:0] loaded = 8'h89;

    expected_fail = memory_fault();

    reg_write(REG_IDLE, 32'h00000101);
    set_channels(8'hff, REGION_BASE);
    for (int c = 0; c < CHANNELS; c++) begin
      backpressure(c, 15);
      pool_of(c, 13'h1f4, 2, 2, pool);
      pools[c] = pool;
      if (loaded[c])
        random_requests(c, 12, 30, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    end
    drain(loaded, 5000);
    mark("flush");
    flush_channels(loaded);
    for (int c = 0; c < CHANNELS; c++)
      if (loaded[c])
        check_region_codes(c);

    mark("traffic flushed, BIST starts");
    tap_clock(0, 0, out[0]);
    tap_ir(IR_BIST_CTRL);
    tap_dr(2, 64'h1, out, 1);
    repeat (20) @(posedge clk);
    @(negedge clk);
    hold_window = 1;
    for (int c = 0; c < CHANNELS; c++)
      if (loaded[c] || c == 1)
        push_read(c, pools[c][0]);
    tap_dr(2, 64'h3, out);
    started = cycle;

    // while the engines run: IDCODE, then BIST_STATUS after the 640 cycles of the 64x256 macros,
    // through the TAP, and settings and a flush through AHB-Lite. A fail bit must not show before
    // its channel's done bit, which only a failing memory can show, and the scan stops after the
    // fail bits of channels 0 and 1 to keep the run short.
    fork
      begin
        tap_ir(IR_IDCODE);
        tap_dr(32, 0, out);
        if (out[31:0] != IDCODE_VALUE)
          fail($sformatf("IDCODE %08x during BIST", out[31:0]));
        tap_ir(IR_BIST_STATUS);
        if (cycle < started + 640)
          fail($sformatf("BIST_STATUS scanned at cycle %0d of the run, before the 64x256 macros end", cycle - started));
        tap_dr(18, 0, out);
        if (out[7:0] != 0)
          fail($sformatf("BIST_STATUS done bits %02x while the 256x64 macros are tested", out[7:0]));
        if (out[17:8] != 0)
          fail($sformatf("BIST_STATUS fail bits %03x of channels 0 and 1 before their done bits", out[17:8]));
      end
      begin
        reg_write(REG_CTRL, 32'h7f);
        reg_expect(REG_CTRL, 32'hff, 32'h7f);
        reg_write(REG_FLUSH, 32'h80);
        reg_expect(REG_FLUSH, 32'hff, 32'h80);
        reg_write(REG_CTRL, 32'hff);
      end
    join

    // the 256x64 sequencer takes 2,560 cycles; tck idles in Run-Test/Idle meanwhile, so that the done
    // bits cross. A capture about 100 cycles before its last operation must show no done bit, since a
    // march cut short by one element would end 256 cycles early.
    if (cycle > started + 2400)
      fail($sformatf("BIST_STATUS scans during BIST ran to cycle %0d of the run", cycle - started));
    while (cycle < started + 2400)
      tap_clock(0, 0, out[0]);

    // every root runs until BIST_CTRL is cleared, so the scans from here on follow each other
    // through Select-DR-Scan without a stop in Run-Test/Idle
    tap_dr(8, 0, out, 1);
    if (out[7:0] != 0)
      fail($sformatf("BIST_STATUS done bits %02x before the last operation of the 256x64 macros", out[7:0]));
    polls = 0;
    do begin
      tap_dr(48, 0, out, 1);
      polls++;
    end while (out[7:0] != 8'hff && polls < 4);
    if (out[7:0] != 8'hff)
      fail($sformatf("BIST_STATUS done bits %02x after %0d polls", out[7:0], polls));
    if (out[47:8] != expected_fail)
      fail($sformatf("BIST_STATUS fail bits %010x, expected %010x", out[47:8], expected_fail));
    mark($sformatf("BIST done after %0d polls", polls));
    tap_ir(IR_BIST_CTRL, 1);
    @(negedge clk);
    hold_window = 0;
    tap_dr(2, 64'h0, out);

    // the flush asked for during BIST runs once it ends
    mark("BIST ended");
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[7:0] != 0 && polls < 200);
    if (data[7:0] != 0)
      fail($sformatf("FLUSH reads %02x after BIST ended", data[7:0]));
    reg_expect(REG_CTRL, 32'hff, 32'hff);
    mark("traffic after BIST");
    for (int c = 0; c < CHANNELS; c++)
      if (loaded[c]) begin
        for (int i = 0; i < pools[c].size(); i++)
          push_read(c, pools[c][i]);
        random_requests(c, 4, 50, pools[c], 0, CORNER_COUNT + RANDOM_COUNT - 1);
      end
    drain(8'hff, 5000);
  endtask

  // BIST_STATUS scans until every done bit is 1, with the fail bits that +mem_fault gives; the
  // idle cycles put the first capture just after the end of a run that began with the last scan
  task automatic bist_status_done(bit [39:0] expected_fail, string what);
    bit [63:0] out;
    int polls;
    polls = 0;
    do begin
      repeat (45) tap_clock(0, 0, out[0]);
      tap_dr(48, 0, out);
      polls++;
    end while (out[7:0] != 8'hff && polls < 8);
    if (out[7:0] != 8'hff)
      fail($sformatf("BIST_STATUS done bits %02x after %0d polls, %s", out[7:0], polls, what));
    else if (out[47:8] != expected_fail)
      fail($sformatf("BIST_STATUS fail bits %010x, expected %010x, %s", out[47:8], expected_fail, what));
  endtask

  // BIST_CTRL to 01, then 11, and the first run through to its done bits
  task automatic bist_first_run(bit [39:0] expected_fail);
    bit [63:0] out;
    tap_clock(0, 0, out[0]);
    tap_ir(IR_BIST_CTRL);
    tap_dr(2, 64'h1, out);
    repeat (20) @(posedge clk);
    @(negedge clk);
    hold_window = 1;
    tap_dr(2, 64'h3, out);
    tap_ir(IR_BIST_STATUS);
    bist_status_done(expected_fail, "first run");
  endtask

  // BIST ends, and the channels leave reset
  task automatic bist_end();
    bit [63:0] out;
    tap_ir(IR_BIST_CTRL, 1);
    @(negedge clk);
    hold_window = 0;
    tap_dr(2, 64'h0, out);
    wait_core_ready();
  endtask

  task automatic bist_end_traffic();
    bist_end();
    for (int c = 0; c < CHANNELS; c += 3) begin
      push_write(c, data_line(13'h1e6, 80 + c, c), CORNER_BASE + c);
      push_read(c, data_line(13'h1e6, 80 + c, c));
    end
    drain(8'hff, 3000);
  endtask

  // one BIST run with every macro that +mem_fault names failing; no traffic follows, since a faulted
  // staging macro corrupts every line that passes through it
  task automatic test_bist_faults();
    bit [39:0] expected_fail;
    expected_fail = memory_fault();
    if (expected_fail == 0)
      fail("the run needs +mem_fault");
    reads_expected = 0;
    bist_first_run(expected_fail);
    bist_end();
  endtask

  // a run with a failing macro, then rst_n with BIST_CTRL kept at 11, so that the engines run again
  // as their reset ends. Each run takes one capture of BIST_STATUS, the next tck edge after rst_n in
  // the first, the second in the next, until one shows every done bit fallen; no capture may show a
  // done bit beside fail bits that differ from the run's.
  task automatic test_bist_reset();
    bit [39:0] expected_fail;
    bit [63:0] out;
    real phase;
    bit fallen;

    expected_fail = memory_fault();
    if (expected_fail == 0)
      fail("the run needs +mem_fault");
    phase = 0.5 + 0.1 * real'(rnd() % 190);
    bist_first_run(expected_fail);

    mark($sformatf("rst_n %0.1f ns after a rising edge of tck", phase));
    fallen = 0;
    for (int edges = 1; edges <= 8 && !fallen; edges++) begin
      // rst_n falls between the third and fourth rising edges from here, and the scan behind
      // the idle cycles captures at the given rising edge after it
      fork
        begin
          #(2.5 * TCK_NS + phase);
          rst_n = 0;
          #(real'(RST_CYCLES) * period_ns);
          rst_n = 1;
        end
        begin
          repeat (edges) tap_clock(0, 0, out[0]);
          tap_dr(48, 0, out);
        end
      join
      for (int c = 0; c < CHANNELS; c++)
        if (out[c] ? out[8 + 5 * c +: 5] != expected_fail[5 * c +: 5] : out[8 + 5 * c +: 5] != 0)
          fail($sformatf("BIST_STATUS captured at rising edge %0d of tck after rst_n: done %02x, fail bits %010x, expected %010x while done",
                         edges, out[7:0], out[47:8], expected_fail));
      fallen = out[7:0] == 0;
      if (fallen)
        mark($sformatf("done bits fallen at rising edge %0d of tck after rst_n", edges));
      bist_status_done(expected_fail, $sformatf("run after rst_n at capture edge %0d", edges));
    end
    if (!fallen)
      fail("BIST_STATUS never showed the done bits fallen after rst_n");
    bist_end_traffic();
  endtask

  // The bench cannot see an engine's done, so the sweep is placed by the documented run. rst_n takes the
  // same pipeline to an engine as it falls and as it rises, and a run lasts MARCH_CYCLES and a few cycles
  // of start and compare pipeline, so rst_n falling MARCH_CYCLES + offset cycles after its release reaches
  // the engine offset cycles after its done rises, less those few. The offsets run from 8 cycles before
  // the done, taking that pipeline as none, to 8 cycles past the third tck edge after it, taking it as 24.
  localparam int MARCH_CYCLES = 2560;
  localparam int SWEEP_BEFORE = 8;
  localparam int SWEEP_PIPELINE = 24;
  localparam int SWEEP_AFTER = 8;
  // tck starts this long after each release, once the last trial's scan has ended
  localparam real SWEEP_TCK_LEAD_NS = 1500.0;
  // rst_n reaches every partition before the second tck edge after it falls, and a done bit shows no
  // later than the fourth edge after that, so a capture at the sixth edge finds it fallen
  localparam int SETTLE_EDGES = 6;
  localparam int CAPTURE_EDGE_LIMIT = 12;

  // rst_n at each offset from the end of a run, with BIST_CTRL kept at 11 so that each release starts
  // the next run, and one capture of BIST_STATUS a trial at each tck edge after rst_n falls until the
  // done bits have fallen. tck keeps one phase to the release in every trial, +tck_phase_ns later than
  // the default. A part takes every parts-th offset.
  task automatic test_bist_reset_edges();
    bit [39:0] expected_fail;
    bit [63:0] out;
    int part;
    int parts;
    int first_offset;
    int last_offset;
    int trials;
    int wrong;
    string wrong_list;
    int unsigned released;
    realtime released_at;
    real tck_lead;

    expected_fail = memory_fault();
    if (expected_fail == 0)
      fail("the run needs +mem_fault");
    if (!$value$plusargs("tck_phase_ns=%f", tck_lead))
      tck_lead = 0.0;
    tck_lead += SWEEP_TCK_LEAD_NS;
    if (!$value$plusargs("part=%d", part))
      part = 1;
    if (!$value$plusargs("parts=%d", parts))
      parts = 1;
    if (!$value$plusargs("first_offset=%d", first_offset))
      first_offset = -SWEEP_BEFORE;
    if (!$value$plusargs("last_offset=%d", last_offset))
      last_offset = SWEEP_PIPELINE + int'($ceil(3.0 * TCK_NS / period_ns)) + SWEEP_AFTER;
    if (parts < 1 || part < 1 || part > parts) begin
      fail($sformatf("+part=%0d +parts=%0d names no part", part, parts));
      return;
    end
    mark($sformatf("part %0d of %0d, offsets %0d to %0d, tck from %0.3f ns after each release", part, parts,
                   first_offset, last_offset, tck_lead));
    bist_first_run(expected_fail);

    // this reset starts the first trial's run
    @(negedge clk);
    rst_n = 0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1;
    released = cycle;
    released_at = $realtime;

    trials = 0;
    wrong = 0;
    wrong_list = "";
    for (int offset = first_offset + part - 1; offset <= last_offset; offset += parts) begin
      int first_edge;
      int shown;
      bit seen;
      bit fallen;

      // the first rising edge of tck after rst_n falls; tck rises half a period after it starts and every
      // period after that
      first_edge = int'($floor((real'(MARCH_CYCLES + offset) * period_ns - tck_lead - TCK_NS / 2.0) / TCK_NS)) + 1;
      shown = 0;
      seen = 0;
      fallen = 0;
      for (int capture_edge = 1; capture_edge <= CAPTURE_EDGE_LIMIT && !fallen; capture_edge++) begin
        int unsigned next_released;
        realtime next_released_at;
        realtime tck_wait;
        bit wrong_bits;

        tck_wait = released_at + tck_lead - $realtime;
        if (tck_wait < 0.0) begin
          fail($sformatf("offset %0d: the last scan ended %0.1f ns after tck was to start", offset, -tck_wait));
          tck_wait = 0.0;
        end
        fork
          begin
            while (cycle - released < MARCH_CYCLES + offset)
              @(negedge clk);
            rst_n = 0;
            repeat (RST_CYCLES) @(negedge clk);
            rst_n = 1;
            next_released = cycle;
            next_released_at = $realtime;
          end
          // the scan captures at its third rising edge
          begin
            #(tck_wait);
            repeat (first_edge + capture_edge - 3) tap_clock(0, 0, out[0]);
            tap_dr(48, 0, out);
          end
        join
        released = next_released;
        released_at = next_released_at;
        trials++;

        wrong_bits = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (out[c] ? out[8 + 5 * c +: 5] != expected_fail[5 * c +: 5] : out[8 + 5 * c +: 5] != 0)
            wrong_bits = 1;
        if (wrong_bits) begin
          fail($sformatf("BIST_STATUS at offset %0d captured at rising edge %0d of tck after rst_n: done %02x, fail bits %010x, expected %010x while done",
                         offset, capture_edge, out[7:0], out[47:8], expected_fail));
          wrong++;
          wrong_list = $sformatf("%s %0d/%0d", wrong_list, offset, capture_edge);
        end
        if (out[7:0] != 0) begin
          seen = 1;
          shown++;
        end else if (seen || capture_edge >= SETTLE_EDGES) begin
          fallen = 1;
          mark($sformatf("offset %0d: done bits in %0d of %0d captures", offset, shown, capture_edge));
        end
      end
      if (!fallen)
        fail($sformatf("BIST_STATUS at offset %0d still shows done bits at rising edge %0d of tck after rst_n", offset, CAPTURE_EDGE_LIMIT));
    end
    $display("bist_reset_edges: part %0d of %0d, %0d trials, %0d wrong captures%s", part, parts, trials, wrong,
             wrong == 0 ? "" : {" at offset/edge", wrong_list});
    bist_end_traffic();
  endtask

  // idle gating: requests arriving as a root gate closes, and a flush to a gated channel
  task automatic test_idle();
    bit [31:0] data;
    bit [25:0] line;
    reg_write(REG_IDLE, 32'h00001001);
    set_channels(8'hff, REGION_BASE);
    for (int first = 0; first < CHANNELS / 2; first++) begin
      for (int c = first; c < CHANNELS; c += 4)
        push_write(c, data_line(13'h1f8, 90 + c, 0), CORNER_BASE + c);
      drain(8'(8'h11 << first), 3000);
    end
    repeat (200) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (data[15:8] != 0 || data[7:0] != 0)
      fail($sformatf("STATUS %04x after 200 idle cycles with gating on", data[15:0]));

    mark("requests at closing gates");
    for (int d = 12; d < 30; d++) begin
      int c;
      c = d % CHANNELS;
      line = data_line(13'h1f8, 90 + c, d);
      push_read(c, data_line(13'h1f8, 90 + c, 0));
      drain(8'(1 << c), 3000);
      repeat (d) @(posedge clk);
      // each channel meets both orders: a write then a read of one line, and a read then a write
      if ((d + d / 8) % 2 == 0) begin
        push_write(c, line, RANDOM_BASE + d);
        push_read(c, line);
      end else begin
        push_read(c, data_line(13'h1f8, 90 + c, 0));
        push_write(c, line, RANDOM_BASE + d);
      end
      drain(8'(1 << c), 3000);
    end

    repeat (100) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (data[15:8] != 0)
      fail($sformatf("STATUS %04x: clocks running before the flush to idle channels", data[15:0]));

    // a request at a closed channel moves six cycles after its valid rises
    mark("wake-up");
    for (int c = 0; c < CHANNELS; c += 5) begin
      int rise;
      push_read(c, data_line(13'h1f8, 90 + c, 0));
      do
        @(negedge clk);
      while (!fab_req_valid[c]);
      rise = int'(cycle);
      while (!fab_req_ready[c])
        @(negedge clk);
      if (int'(cycle) - rise != 6)
        fail($sformatf("channel %0d takes a request %0d cycles after its valid at a closed clock, expected 6", c, int'(cycle) - rise));
      drain(8'(1 << c), 3000);
      repeat (40) @(posedge clk);
    end
    reg_read(REG_STATUS, data);
    if (data[15:8] != 0)
      fail($sformatf("STATUS %04x: clocks running after the wake-up reads", data[15:0]));
    mark("flush of closed channels");
    flush_channels(8'h5a);
    for (int c = 0; c < CHANNELS; c++)
      if (c == 1 || c == 3 || c == 4 || c == 6)
        check_region_codes(c);
    reg_write(REG_IDLE, 32'h00000401);
    for (int first = 0; first < CHANNELS / 2; first++) begin
      for (int c = first; c < CHANNELS; c += 4) begin
        backpressure(c, 30);
        for (int i = 0; i < 8; i++) begin
          push_read(c, data_line(13'h1f8, 90 + c, 0));
          if (i % 3 == 0)
            push_write(c, data_line(13'h1f8, 90 + c, 8 + i % 24), RANDOM_BASE + i);
        end
      end
      drain(8'(8'h11 << first), 5000);
    end
    check_counters();
  endtask

  // registers: values, ERROR cases, access while the core is in reset
  task automatic test_registers();
    bit [31:0] unmapped [5] = '{32'h014, 32'h03c, 32'h060, 32'h180, 32'hffc};
    bit [31:0] data;
    bit error;
    bit aborted;

    reg_expect(REG_ID, 32'hffffffff, ID_VALUE);
    reg_expect(32'habcde000, 32'hffffffff, ID_VALUE);
    reg_expect(REG_CTRL, 32'hff, 0);
    reg_expect(REG_IDLE, 32'hff01, IDLE_RESET);
    reg_expect(REG_FLUSH, 32'hff, 0);
    // the channels report busy while they clear their tag arrays after reset
    reg_expect(REG_STATUS, 32'hff00, 32'h0000ff00);
    reg_write(REG_IDLE, 32'h00000101);
    for (int c = 0; c < CHANNELS; c += 3) begin
      reg_expect(REG_META_BASE + 4 * c, 32'h1ff, 0);
      reg_expect(REG_READS + 16 * c, 32'hffffffff, 0);
      reg_expect(REG_MISSES + 16 * c, 32'hffffffff, 0);
    end

    reg_write(REG_ID, 32'h12345678);
    reg_expect(REG_ID, 32'hffffffff, ID_VALUE);
    reg_write(REG_STATUS, 32'hffffffff);
    reg_write(REG_READS, 32'h55);
    reg_expect(REG_READS, 32'hffffffff, 0);
    for (int i = 0; i < 5; i++) begin
      ahb_transfer(i % 2, unmapped[i], 32'h1, 3'b010, data, error, aborted);
      if (!error)
        fail($sformatf("access to unmapped %03x ended OKAY", unmapped[i]));
    end
    ahb_transfer(0, REG_ID, 0, 3'b000, data, error, aborted);
    if (!error)
      fail("byte read ended OKAY");
    ahb_transfer(1, REG_CTRL, 32'hff, 3'b001, data, error, aborted);
    if (!error)
      fail("halfword write ended OKAY");
    reg_expect(REG_CTRL, 32'hff, 0);
    reg_write(REG_IDLE, 32'h00000101);

    set_channels(8'h55, REGION_BASE);
    reg_expect(REG_CTRL, 32'hff, 32'h55);
    ahb_transfer(1, REG_META_BASE, 32'h12, 3'b010, data, error, aborted);
    if (!error)
      fail("META_BASE[0] write with compression on ended OKAY");
    reg_expect(REG_META_BASE, 32'h1ff, REGION_BASE);
    reg_write(REG_META_BASE + 4, 32'h1fe);
    reg_expect(REG_META_BASE + 4, 32'h1ff, 32'h1fe);
    reg_write(REG_META_BASE + 4, REGION_BASE);
    reg_write(REG_IDLE, 32'h0000_2301);
    reg_expect(REG_IDLE, 32'hff01, 32'h0000_2301);
    reg_write(REG_IDLE, 32'h0000_0101);

    mark("traffic");
    for (int c = 0; c < CHANNELS; c += 2) begin
      for (int i = 0; i < 4; i++)
        push_write(c, data_line(13'h1fa, 100 + c, i), i == 0 ? VEC_EXACT_769 : CORNER_BASE + i + 8 * c);
      for (int i = 0; i < 4; i++)
        push_read(c, data_line(13'h1fa, 100 + c, i));
    end
    repeat (20) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (data[7:0] == 0)
      fail($sformatf("STATUS %04x shows no busy channel during traffic", data[15:0]));
    drain(8'hff, 5000);
    for (int c = 0; c < CHANNELS; c += 2) begin
      reg_read(REG_MISSES + 16 * c, data);
      if (data == 0)
        fail($sformatf("MISSES[%0d] is 0 after cold writes", c));
    end

    // an access while the core is in reset ends with ERROR and changes nothing
    mark("access during rst_n");
    fork
      pulse_rst_n(0.3);
      begin
        repeat (20) @(posedge clk);
        ahb_transfer(1, REG_CTRL, 32'hff, 3'b010, data, error, aborted);
        if (!error)
          fail("CTRL write during rst_n ended OKAY");
        ahb_transfer(0, REG_ID, 0, 3'b010, data, error, aborted);
        if (!error)
          fail("ID read during rst_n ended OKAY");
      end
    join
    wait_core_ready();
    reg_expect(REG_CTRL, 32'hff, 0);
    reg_expect(REG_STATUS, 32'hff00, 32'h0000ff00);
    reg_expect(REG_WRITES, 32'hffffffff, 0);
  endtask

  // scan modes: the tester stops clk and hclk while test_mode and scan_en change, and test_clk
  // then clocks every root
  localparam int SCAN_CHAINS = 218;
  localparam int CHANNEL_CHAINS = 24;
  localparam int TOP_CHAINS = 26;
  localparam int TAP_CHAIN = 192;
  localparam int TAP_FLOPS = 11;
  localparam int CHAIN_LIMIT = 800;
  localparam int SCAN_SHIFTS = CHAIN_LIMIT + 64;
  localparam int PROBE_SHIFTS = 64;
  localparam int MATCH_BITS = 32;

  bit [SCAN_CHAINS-1:0] scan_shifted_in [SCAN_SHIFTS];
  bit [SCAN_CHAINS-1:0] scan_shifted_out [SCAN_SHIFTS];
  int scan_shifted;
  int chain_length [SCAN_CHAINS];
  bit chain_inverted [SCAN_CHAINS];

  task automatic stop_clocks();
    clocks_stopped = 1;
    #(HCLK_NS * 2.0);
  endtask

  task automatic start_clocks();
    clocks_stopped = 0;
    repeat (4) @(posedge clk);
  endtask

  // every chain at once, scan_out strobed ahead of each rising edge. scan_in changes a quarter
  // period after the falling edge, since the tdo flop at the head of chain 192 samples it there.
  task automatic scan_shift(int first, int last);
    scan_shifted = last;
    for (int i = first; i < last; i++) begin
      #(TEST_CLK_NS / 4.0);
      scan_in = scan_shifted_in[i];
      #(TEST_CLK_NS / 4.0);
      scan_shifted_out[i] = scan_out;
      test_clk = 1;
      #(TEST_CLK_NS / 2.0);
      test_clk = 0;
    end
  endtask

  // the TAP's flops lead chain 192, so the last eleven bits shifted in land there, async_q[9] first
  // and the tdo flop last
  task automatic load_tap_flops(int length, bit [TAP_FLOPS-1:0] load);
    for (int i = 0; i < TAP_FLOPS; i++)
      scan_shifted_in[length - TAP_FLOPS + i][TAP_CHAIN] = load[TAP_FLOPS - 1 - i];
  endtask

  // one test_clk edge with scan_en low; trst_n pulses to show that test_mode holds it off
  task automatic scan_capture(bit tms_value);
    #(TEST_CLK_NS / 2.0);
    scan_en = 0;
    tms = tms_value;
    trst_n = 0;
    #(TEST_CLK_NS / 2.0);
    trst_n = 1;
    scan_in = '0;
    #(TEST_CLK_NS / 2.0);
    test_clk = 1;
    #(TEST_CLK_NS / 2.0);
    test_clk = 0;
    tms = 1;
    #(TEST_CLK_NS / 2.0);
    scan_en = 1;
    #(TEST_CLK_NS / 2.0);
  endtask

  // the TAP's flops leave chain 192 last, after every flop that the layout put behind them, and
  // with the chain's polarity, since they take scan_in as it is
  task automatic check_tap_flops(bit [TAP_FLOPS-1:0] expected, string what);
    int length;
    bit [TAP_FLOPS-1:0] captured;
    length = chain_length[TAP_CHAIN];
    if (length < TAP_FLOPS)
      return;
    for (int i = 0; i < TAP_FLOPS; i++)
      captured[TAP_FLOPS - 1 - i] = scan_shifted_out[length - TAP_FLOPS + i][TAP_CHAIN] ^ chain_inverted[TAP_CHAIN];
    if (captured != expected)
      fail($sformatf("capture %s: tap flops %03x, expected %03x", what, captured, expected));
  endtask

  // a chain's length is the shift at which the pattern starts to come out, and every later bit, at
  // least 32 of them, must match; a stitched chain may pass its bits through flop outputs of either
  // polarity, so the pattern may come out inverted as a whole
  function automatic int pattern_delay(int chain, output bit inverted);
    bit matched;
    for (int length = 1; length <= CHAIN_LIMIT && length + MATCH_BITS <= scan_shifted; length++) begin
      inverted = scan_shifted_out[length][chain] ^ scan_shifted_in[0][chain];
      matched = 1;
      for (int i = 1; i + length < scan_shifted && matched; i++)
        matched = (scan_shifted_out[i + length][chain] ^ inverted) == scan_shifted_in[i][chain];
      if (matched)
        return length;
    end
    inverted = 0;
    return -1;
  endfunction

  // in RTL every chain but 192 stays at 0 and chain 192 returns the pattern after exactly the TAP's
  // flops, and the probe's shifts are enough to see that; anything else needs the chain limit
  function automatic bit chains_stitched();
    bit inverted;
    for (int c = 0; c < SCAN_CHAINS; c++)
      if (c != TAP_CHAIN)
        for (int i = 0; i < scan_shifted; i++)
          if (scan_shifted_out[i][c])
            return 1;
    return pattern_delay(TAP_CHAIN, inverted) != TAP_FLOPS || inverted;
  endfunction

  // each partition owns 24 chains and the top the last 26, and the layout stitches a level's chains
  // together; a level still in RTL leaves its chains open (scan_out at 0) except for chain 192, which
  // then holds the TAP's eleven flops alone
  task automatic check_chains();
    bit stitched;
    int first;
    int last;
    int shortest;
    int longest;
    int inverting;
    string level;
    $display("scan: %0d shifts into every chain", scan_shifted);
    foreach (chain_length[c])
      chain_length[c] = pattern_delay(c, chain_inverted[c]);
    if (chain_length[TAP_CHAIN] < TAP_FLOPS)
      fail($sformatf("chain %0d returns no pattern within %0d shifts, or fewer bits than the TAP's flops (%0d)",
                     TAP_CHAIN, CHAIN_LIMIT, chain_length[TAP_CHAIN]));
    else if (chain_length[TAP_CHAIN] == TAP_FLOPS && chain_inverted[TAP_CHAIN])
      fail($sformatf("chain %0d inverts the TAP's flops", TAP_CHAIN));

    for (int group = 0; group <= CHANNELS; group++) begin
      first = group * CHANNEL_CHAINS;
      last = first + (group < CHANNELS ? CHANNEL_CHAINS : TOP_CHAINS) - 1;
      level = group < CHANNELS ? $sformatf("channel %0d", group) : "the top";
      stitched = 0;
      for (int c = first; c <= last; c++)
        if (chain_length[c] > (c == TAP_CHAIN ? TAP_FLOPS : 0))
          stitched = 1;
      shortest = CHAIN_LIMIT;
      longest = 0;
      inverting = 0;
      for (int c = first; c <= last; c++) begin
        if (stitched) begin
          if (chain_length[c] < 0)
            fail($sformatf("chain %0d returns no pattern within %0d shifts, while other chains of %s do", c, CHAIN_LIMIT, level));
          else if (c == TAP_CHAIN && chain_length[c] == TAP_FLOPS)
            fail($sformatf("chain %0d holds only the TAP's flops, while other chains of %s are stitched", c, level));
          if (chain_length[c] > 0 && chain_length[c] < shortest)
            shortest = chain_length[c];
          if (chain_length[c] > longest)
            longest = chain_length[c];
          inverting += chain_inverted[c];
        end else if (c != TAP_CHAIN) begin
          for (int i = 0; i < scan_shifted; i++) begin
            if (scan_shifted_out[i][c]) begin
              fail($sformatf("chain %0d, left open like the rest of %s, shows a one at shift %0d", c, level, i));
              break;
            end
          end
        end
      end
      if (stitched)
        $display("scan: %s, chains %0d to %0d of %0d to %0d flops, %0d of them inverting", level, first,
                 last, shortest, longest, inverting);
      else if (group == CHANNELS && chain_length[TAP_CHAIN] == TAP_FLOPS)
        $display("scan: %s, chain %0d of the TAP's %0d flops and the rest open", level, TAP_CHAIN, TAP_FLOPS);
      else
        $display("scan: %s, chains %0d to %0d open", level, first, last);
    end
  endtask

  // scan shift and capture from a quiet block, then every reset and traffic on each channel
  task automatic test_scan();
    bit [63:0] out;
    bit [25:0] pools [CHANNELS][$];
    bit [25:0] pool [$];
    bit [255:0] word;
    int tap_length;

    for (int c = 0; c < CHANNELS; c++) begin
      pool_of(c, 13'h1e8, 1, 1, pool);
      pools[c] = pool;
    end

    stop_clocks();
    test_mode = 1;
    #(TEST_CLK_NS);
    scan_en = 1;
    #(TEST_CLK_NS);

    // trst_n is held inactive in the scan modes, so the tap steps from the loaded state; the first
    // capture is unloaded by the pattern, which also loads the second
    foreach (scan_shifted_in[i])
      scan_shifted_in[i] = '0;
    load_tap_flops(TAP_FLOPS, {2'b00, IR_BIST_STATUS, 4'h5, 1'b0});
    scan_shift(0, TAP_FLOPS);
    scan_capture(1);

    foreach (scan_shifted_in[i]) begin
      for (int w = 0; w < 8; w++)
        word[32 * w +: 32] = rnd();
      scan_shifted_in[i] = word[SCAN_CHAINS-1:0];
    end
    // the probe decides whether the capture follows its last shift or the chain limit's, so the
    // TAP's load goes in at both
    load_tap_flops(PROBE_SHIFTS, {2'b00, IR_BIST_STATUS, 4'hf, 1'b1});
    load_tap_flops(SCAN_SHIFTS, {2'b00, IR_BIST_STATUS, 4'hf, 1'b1});
    scan_shift(0, PROBE_SHIFTS);
    if (chains_stitched())
      scan_shift(PROBE_SHIFTS, SCAN_SHIFTS);
    check_chains();
    check_tap_flops({2'b00, IR_BIST_STATUS, 4'h7, 1'b0}, "Update-DR to Select-DR-Scan");
    scan_capture(0);

    tap_length = chain_length[TAP_CHAIN] < TAP_FLOPS ? TAP_FLOPS : chain_length[TAP_CHAIN];
    foreach (scan_shifted_in[i])
      scan_shifted_in[i] = '0;
    load_tap_flops(tap_length, {2'b00, IR_BIST_CTRL, 4'h2, 1'b1});
    scan_shift(0, tap_length);
    check_tap_flops({2'b00, IR_IDCODE, 4'hc, 1'b0}, "Test-Logic-Reset to Run-Test/Idle");
    scan_capture(1);

    // the tdo flop captures on the falling edge of the capture cycle, after Capture-IR has loaded
    // the instruction's 0101, so it takes a 1 in Shift-IR
    foreach (scan_shifted_in[i])
      scan_shifted_in[i] = '0;
    load_tap_flops(tap_length, {2'b10, IR_BIST_CTRL, 4'he, 1'b0});
    scan_shift(0, tap_length);
    check_tap_flops({2'b00, IR_BIST_CTRL, 4'h1, 1'b0}, "Shift-DR to Exit1-DR");
    scan_capture(0);

    foreach (scan_shifted_in[i])
      scan_shifted_in[i] = '0;
    scan_shift(0, tap_length);
    check_tap_flops({2'b10, IR_BIST_CTRL, 4'ha, 1'b1}, "Capture-IR to Shift-IR");

    #(TEST_CLK_NS);
    scan_en = 0;
    #(TEST_CLK_NS);
    test_mode = 0;
    #(TEST_CLK_NS);

    // every domain is reset before the clocks restart, since shifting leaves the state random
    mark("scan modes left");
    rst_n = 0;
    pulse_trst_n();
    start_clocks();
    pulse_hresetn();
    repeat (16) @(posedge clk);
    @(negedge clk);
    hold_window = 1;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    hold_window = 0;
    rst_n = 1;
    wait_core_ready();
    mark("traffic after scan");
    reg_write(REG_IDLE, 32'h00000101);
    set_channels(8'hff, REGION_BASE);
    tap_clock(0, 0, out[0]);
    tap_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08x after the scan modes and trst_n", out[31:0]));
    for (int first = 0; first < CHANNELS / 2; first++) begin
      for (int c = first; c < CHANNELS; c += 4) begin
        foreach (pools[c][i])
          push_write(c, pools[c][i], CORNER_BASE + i + c);
        foreach (pools[c][i])
          push_read(c, pools[c][i]);
      end
      drain(8'(8'h11 << first), 5000);
    end
    check_counters();
  endtask

  initial begin
    int limit;
    env_init();
    if (!$value$plusargs("limit=%d", limit))
      limit = 20000;
    fork
      begin
        #(real'(limit) * period_ns + (test_name == "scan" ? 4.0 * SCAN_SHIFTS * TEST_CLK_NS : 0.0));
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_bench();
      end
    join_none

    power_on();
    wait_core_ready();
    mark("core ready");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "flush_reset": test_flush_reset();
      "tap": test_tap();
      "bist": test_bist();
      "bist_faults": test_bist_faults();
      "bist_reset": test_bist_reset();
      "bist_reset_edges": test_bist_reset_edges();
      "idle": test_idle();
      "registers": test_registers();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycles %0d", cycle);
    finish_bench();
  end

endmodule

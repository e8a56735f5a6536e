`timescale 1ns / 1ps
`include "tb/mce_tb_pkg.sv"

module mce_channel_tb;
  import mce_tb_pkg::*;

  localparam int CHANNELS = 1;
  localparam bit [8:0] REGION_BASE = 9'h1ff;
  localparam int STREAM_LINES = 128;
  localparam int SUSTAINED_REQUESTS = 150;

  logic clk = 0;
  logic rst_n = 0;
  logic model_rst_n;
  real period_ns = 0.714;

  logic [0:0]   fab_req_valid;
  logic [0:0]   fab_req_ready;
  logic [255:0] fab_req_data;
  logic [25:0]  fab_req_addr;
  logic [0:0]   fab_req_write;
  logic [7:0]   fab_req_id;
  logic [0:0]   fab_rsp_valid;
  logic [0:0]   fab_rsp_ready;
  logic [255:0] fab_rsp_data;
  logic [7:0]   fab_rsp_id;
  logic [0:0]   fab_rsp_last;
  logic [0:0]   pc_req_valid;
  logic [0:0]   pc_req_ready;
  logic [127:0] pc_req_data;
  logic [27:0]  pc_req_addr;
  logic [0:0]   pc_req_write;
  logic [15:0]  pc_req_strb;
  logic [0:0]   pc_req_last;
  logic [0:0]   pc_rsp_valid;
  logic [0:0]   pc_rsp_ready;
  logic [127:0] pc_rsp_data;
  logic [0:0]   pc_rsp_last;

  logic       cfg_compress = 0;
  logic [8:0] cfg_meta_base = 0;
  logic       cfg_flush = 0;
  logic       sts_flush_done;
  logic       sts_read_line;
  logic       sts_write_line;
  logic       sts_raw_line;
  logic       sts_meta_miss;
  logic       busy;
  logic       clk_en = 1;
  logic       bist_mode = 0;
  logic       bist_start = 0;
  logic       bist_done;
  logic [4:0] bist_fail;
  logic [23:0] scan_out;

  assign model_rst_n = rst_n;

  mce_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_req_valid  (fab_req_valid[0]),
    .fab_req_ready  (fab_req_ready[0]),
    .fab_req_data   (fab_req_data),
    .fab_req_addr   (fab_req_addr),
    .fab_req_write  (fab_req_write[0]),
    .fab_req_id     (fab_req_id),
    .fab_rsp_valid  (fab_rsp_valid[0]),
    .fab_rsp_ready  (fab_rsp_ready[0]),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_last   (fab_rsp_last[0]),
    .pc_req_valid   (pc_req_valid[0]),
    .pc_req_ready   (pc_req_ready[0]),
    .pc_req_data    (pc_req_data),
    .pc_req_addr    (pc_req_addr),
    .pc_req_write   (pc_req_write[0]),
    .pc_req_strb    (pc_req_strb),
    .pc_req_last    (pc_req_last[0]),
    .pc_rsp_valid   (pc_rsp_valid[0]),
    .pc_rsp_ready   (pc_rsp_ready[0]),
    .pc_rsp_data    (pc_rsp_data),
    .pc_rsp_last    (pc_rsp_last[0]),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  `include "tb/mce_tb_env.svh"

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // event pulses against the requests accepted
  int read_pulses = 0;
  int write_pulses = 0;
  int raw_pulses = 0;
  int miss_pulses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pulses <= 0;
      write_pulses <= 0;
      raw_pulses <= 0;
      miss_pulses <= 0;
    end else begin
      read_pulses <= read_pulses + int'(sts_read_line);
      write_pulses <= write_pulses + int'(sts_write_line);
      raw_pulses <= raw_pulses + int'(sts_raw_line);
      miss_pulses <= miss_pulses + int'(sts_meta_miss);
    end
  end

  // busy covers beats still queued for pc_req, and a flush ends only once they have left
  logic pc_req_valid_q = 0;
  logic monitor_live_q = 0;

  always @(posedge clk) begin
    pc_req_valid_q <= pc_req_valid[0];
    monitor_live_q <= rst_n && clk_en && !bist_mode;
    if (monitor_live_q && rst_n && pc_req_valid_q && !busy)
      fail("busy low in the cycle after pc_req_valid");
    if (rst_n && sts_flush_done && pc_req_valid[0])
      fail("pc_req_valid while sts_flush_done is high");
  end

  task automatic check_pulses();
    if (read_pulses != reads_accepted[0])
      fail($sformatf("%0d sts_read_line pulses for %0d reads", read_pulses, reads_accepted[0]));
    if (write_pulses != writes_accepted[0])
      fail($sformatf("%0d sts_write_line pulses for %0d writes", write_pulses, writes_accepted[0]));
    if (raw_pulses < raw_fallback_writes[0] || raw_pulses > writes_accepted[0])
      fail($sformatf("%0d sts_raw_line pulses for %0d raw fallbacks in %0d writes", raw_pulses, raw_fallback_writes[0], writes_accepted[0]));
  endtask

  // drain the models, then the partition must go idle
  task automatic settle(int limit);
    int waited;
    drain(1'b1, limit);
    waited = 0;
    while (busy && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (busy)
      fail("busy still high 200 cycles after the last transfer");
    check_pulses();
  endtask

  task automatic set_compress(bit enable);
    @(posedge clk);
    cfg_compress <= enable;
    env_compress[0] = enable;
    repeat (4) @(posedge clk);
  endtask

  // rst_n moves at a falling edge, so the models and the partition see it at one rising edge
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    cancel_channel(0);
    repeat (3) @(posedge clk);
    @(negedge clk);
    hold_window = 1;
    repeat (length - 4) @(posedge clk);
    @(negedge clk);
    hold_window = 0;
    rst_n = 1;
  endtask

  task automatic flush();
    int waited;
    @(posedge clk);
    cfg_flush <= 1;
    waited = 0;
    while (!sts_flush_done && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!sts_flush_done)
      fail("flush not done after 4000 cycles");
    cfg_flush <= 0;
    waited = 0;
    @(posedge clk);
    while (sts_flush_done && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (sts_flush_done)
      fail("sts_flush_done held after the request fell");
  endtask

  function automatic bit [25:0] workload_line(int index);
    return data_line(13'h100, index / 32, index % 32);
  endfunction

  task automatic measure_latency(bit [25:0] line, output int latency);
    latency_armed[0] = 1;
    latency_line[0] = line;
    latency_start[0] = -1;
    latency_end[0] = -1;
    push_read(0, line);
    settle(2000);
    latency = latency_end[0] - latency_start[0];
    if (latency_start[0] < 0 || latency_end[0] < 0) begin
      fail($sformatf("latency of line %07x not measured", line));
      latency = -1;
    end
    latency_armed[0] = 0;
  endtask

  // workload: worst-case latency, cold-metadata read stream, then sustained traffic
  task automatic test_workload();
    int latency;
    int worst;
    bit [25:0] pool [$];
    real interval;
    real start_ns;
    int misses;

    for (int i = 0; i < WORKLOAD_COUNT; i++)
      preload(0, workload_line(i), WORKLOAD_BASE + i);
    preload(0, data_line(13'h1f0, 200, 3), VEC_WORST_LATENCY);
    preload(0, data_line(13'h1f1, 201, 7), VEC_SIXTEEN_LITERALS);
    repeat (300) @(posedge clk);

    worst = 0;
    measure_latency(data_line(13'h1f0, 200, 3), latency);
    $display("decode latency, worst encoder line, cold metadata: %0d cycles", latency);
    worst = latency > worst ? latency : worst;
    measure_latency(data_line(13'h1f1, 201, 7), latency);
    $display("decode latency, sixteen literal codes, cold metadata: %0d cycles", latency);
    worst = latency > worst ? latency : worst;
    push_write(0, data_line(13'h1f2, 202, 9), VEC_WORST_LATENCY);
    settle(2000);
    measure_latency(data_line(13'h1f2, 202, 9), latency);
    $display("decode latency, worst encoder line, metadata cached: %0d cycles", latency);
    worst = latency > worst ? latency : worst;
    $display("FIGURE decode_latency_cycles %0d", worst);

    measure_reads[0] = 1;
    misses = miss_pulses;
    for (int i = 0; i < STREAM_LINES; i++)
      push_read(0, workload_line(i));
    settle(6000);
    measure_reads[0] = 0;
    // the first read misses, and each group's first hit prefetches the next
    if (miss_pulses - misses != 1)
      fail($sformatf("read stream over %0d cold groups took %0d metadata misses, expected 1", STREAM_LINES / 32, miss_pulses - misses));
    interval = mean_interval(0);
    if (interval < 0)
      fail("read stream not measured");
    $display("FIGURE read_line_cycles %0.3f", interval);

    for (int i = 0; i < WORKLOAD_COUNT; i++)
      pool.push_back(workload_line(i));
    start_ns = $realtime;
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    random_requests(0, SUSTAINED_REQUESTS, 50, pool, WORKLOAD_BASE, WORKLOAD_BASE + WORKLOAD_COUNT - 1);
    settle(20000);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
  endtask

  function automatic void backpressure(int level);
    req_valid_pct[0] = 100 - level / 2;
    req_gap_pct[0] = level / 3;
    rsp_ready_pct[0] = 100 - level;
    pc_req_ready_pct[0] = 100 - level;
    pc_rsp_valid_pct[0] = 100 - level / 2;
  endfunction

  // prefixes 0 to 7 span 9 bits and prefixes 8 to 10 span 7, so prefix 11 starts at bit 16
  function automatic bit [1023:0] late_prefix_line(bit [10:0] base);
    bit [10:0] exponent [16];
    bit [1023:0] line;
    exponent = '{base, base, base, base + 11'd3, base + 11'd3, base + 11'd3, base + 11'd3, base + 11'd3,
                 base + 11'd500, base + 11'd600, base + 11'd600, base + 11'd2, base + 11'd2, base + 11'd2,
                 base + 11'd2, base + 11'd2};
    line = '0;
    for (int i = 0; i < 16; i++)
      line[64*i +: 64] = {1'b0, exponent[i], 52'(i)};
    return line;
  endfunction

  // random traffic with backpressure, every corner line, raw and compressed
  task automatic test_random();
    bit [25:0] pool [$];
    bit [25:0] raw_pool [$];

    backpressure(40);
    for (int i = 0; i < CORNER_COUNT; i++)
      push_write(0, data_line(13'h120 + i % 3, 20 + i / 8, i % 8), CORNER_BASE + i);
    for (int i = 0; i < CORNER_COUNT; i++)
      push_read(0, data_line(13'h120 + i % 3, 20 + i / 8, i % 8));
    settle(20000);

    for (int tag = 0; tag < 3; tag++)
      for (int set = 0; set < 2; set++)
        for (int l = 0; l < 6; l++)
          pool.push_back(data_line(13'h140 + tag, 60 + set, l * 5));
    random_requests(0, 500, 45, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    settle(30000);

    // compression off: a separate pool moves raw
    flush();
    check_region_codes(0);
    set_compress(0);
    for (int l = 0; l < 16; l++)
      raw_pool.push_back(data_line(13'h160, 70, l));
    random_requests(0, 120, 50, raw_pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    settle(20000);
    foreach (raw_pool[i])
      forget_line(0, raw_pool[i]);

    // compressed lines written earlier are unchanged
    set_compress(1);
    backpressure(seed % 2 == 0 ? 60 : 20);
    random_requests(0, 300, 50, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    settle(30000);

    flush();
    check_region_codes(0);
  endtask

  // same-line and same-set requests back to back, and reads held behind a full
  // read staging while younger writes of their lines are sized
  task automatic test_hazards();
    bit [25:0] pool [$];
    bit [25:0] raw_lines [$];
    int raw_vecs [$];

    pool.push_back(data_line(13'h180, 30, 0));
    pool.push_back(data_line(13'h180, 30, 1));
    pool.push_back(data_line(13'h181, 30, 0));
    pool.push_back(data_line(13'h182, 30, 3));
    pool.push_back(data_line(13'h180, 31, 0));
    for (int i = 0; i < 200; i++) begin
      bit [25:0] line;
      line = pool[rnd() % pool.size()];
      case (rnd() % 4)
        0: begin
          push_write(0, line, rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
          push_read(0, line);
        end
        1: begin
          push_read(0, line);
          push_write(0, line, rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
          push_read(0, line);
        end
        2: begin
          push_write(0, line, rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
          push_write(0, pool[rnd() % pool.size()], rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
          push_read(0, line);
        end
        default: push_read(0, line);
      endcase
    end
    settle(30000);

    // a read, then a younger write to its line, while responses are held
    for (int i = VEC_RAW_FIRST; i < CORNER_COUNT; i++)
      raw_vecs.push_back(i);
    for (int i = 0; i < RANDOM_COUNT; i++)
      if (vec_bursts[RANDOM_BASE + i] == 4)
        raw_vecs.push_back(RANDOM_BASE + i);
    for (int i = 0; i < 24; i++) begin
      raw_lines.push_back(data_line(13'h190, 40 + i / 8, i % 8));
      push_write(0, raw_lines[i], raw_vecs[i % raw_vecs.size()]);
    end
    settle(20000);
    for (int round = 0; round < 2; round++) begin
      rsp_ready_hold[0] = 1;
      for (int i = 0; i < 24; i++) begin
        push_read(0, raw_lines[i]);
        if (i % 5 == round)
          push_write(0, raw_lines[i], raw_vecs[(i + 7 * round + 3) % raw_vecs.size()]);
      end
      push_write(0, raw_lines[0], WORKLOAD_BASE + round);
      push_read(0, raw_lines[0]);
      repeat (600) @(posedge clk);
      rsp_ready_hold[0] = 0;
      settle(20000);
    end
    rsp_ready_hold[0] = 1;
    for (int i = 0; i < 80; i++) begin
      push_read(0, data_line(13'h180, 30, i % 2));
      if (i % 9 == 4)
        push_write(0, data_line(13'h180, 30, i % 2), WORKLOAD_BASE + i);
    end
    repeat (500) @(posedge clk);
    rsp_ready_hold[0] = 0;
    settle(20000);
  endtask

  // raw lines at full rate through both staging rings
  task automatic test_raw_stream();
    int raw_vecs [$];
    real interval;

    for (int i = VEC_RAW_FIRST; i < CORNER_COUNT; i++)
      raw_vecs.push_back(i);
    for (int i = 0; i < RANDOM_COUNT; i++)
      if (vec_bursts[RANDOM_BASE + i] == 4)
        raw_vecs.push_back(RANDOM_BASE + i);
    for (int i = 0; i < 48; i++)
      push_write(0, data_line(13'h1a0, 50 + i / 32, i % 32), raw_vecs[i % raw_vecs.size()]);
    settle(20000);
    measure_reads[0] = 1;
    for (int i = 0; i < 48; i++)
      push_read(0, data_line(13'h1a0, 50 + i / 32, i % 32));
    settle(20000);
    measure_reads[0] = 0;
    interval = mean_interval(0);
    $display("FIGURE raw_read_line_cycles %0.3f", interval);
    if (interval < 0 || interval > 9.0)
      fail($sformatf("raw lines restored every %0.3f cycles, the controller link allows 8", interval));
  endtask

  // the metadata region written raw through the fabric, then used
  task automatic test_region();
    bit [25:0] region_lines [$];
    bit [25:0] lines [$];
    bit [20:0] group;

    set_compress(0);
    for (int r = 0; r < 3; r++) begin
      bit [25:0] region_line;
      region_line = {REGION_BASE, 17'h02000 + 17'(16 * r)};
      region_lines.push_back(region_line);
      push_write_data(0, region_line, {1024{1'b1}});
    end
    for (int w = 0; w < 16; w++) begin
      group = 21'h20000 + 21'(w);
      push_write(0, {group, 5'(w)}, RANDOM_BASE + w);
      push_write(0, {group + 21'd256, 5'(31 - w)}, CORNER_BASE + w);
    end
    settle(20000);

    set_compress(1);
    foreach (region_lines[i])
      forget_line(0, region_lines[i]);
    for (int w = 0; w < 16; w++) begin
      group = 21'h20000 + 21'(w);
      push_read(0, {group, 5'(w)});
      push_read(0, {group + 21'd256, 5'(31 - w)});
      push_read(0, {group + 21'd512, 5'(w)});
    end
    settle(20000);

    for (int w = 0; w < 16; w++)
      for (int t = 0; t < 3; t++) begin
        group = 21'h20000 + 21'(w) + 21'(256 * t);
        for (int l = 0; l < 3; l++)
          lines.push_back({group, 5'(l * 7 + w % 5)});
      end
    foreach (lines[i])
      push_write(0, lines[i], rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
    settle(30000);
    lines.shuffle();
    foreach (lines[i]) begin
      push_read(0, lines[i]);
      if (i % 4 == 0)
        push_write(0, lines[i], rnd_range(0, CORNER_COUNT + RANDOM_COUNT - 1));
    end
    settle(30000);
    flush();
    check_region_codes(0);
    if (writebacks[0] == 0 || fills[0] == 0)
      fail($sformatf("region run made %0d write-backs and %0d fills", writebacks[0], fills[0]));
    foreach (lines[i])
      push_read(0, lines[i]);
    settle(30000);
  endtask

  // rst_n alone in mid-traffic at its minimum length, and a request in the
  // first cycle after it ends
  task automatic test_resets();
    bit [25:0] pool [$];
    for (int i = 0; i < 24; i++)
      pool.push_back(data_line(13'h1b0 + i % 3, 80 + i % 2, i));
    for (int round = 0; round < 3; round++) begin
      backpressure(round * 25);
      random_requests(0, 200, 40, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
      repeat (150 + 97 * round) @(posedge clk);
      core_reset(64);
      if (round == 1) begin
        set_compress(0);
        push_read(0, pool[0]);
        push_read(0, pool[5]);
        settle(3000);
        set_compress(1);
      end else begin
        push_read(0, data_line(13'h1c0, 90, round));
        settle(3000);
      end
      for (int i = 0; i < 24; i++)
        pool[i] = data_line(13'h1c0 + 4 * round + i % 3, 90 + i % 2, i);
    end
    backpressure(30);
    random_requests(0, 200, 40, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    settle(20000);
  endtask

  // traffic, flush, BIST, traffic; a root gate closed while idle
  task automatic test_bist();
    bit [25:0] pool [$];
    int waited;
    for (int i = 0; i < 32; i++)
      pool.push_back(data_line(13'h1d0 + i % 3, 100 + i % 4, i));
    backpressure(20);
    random_requests(0, 200, 30, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    settle(20000);
    flush();
    check_region_codes(0);

    @(posedge clk);
    bist_mode <= 1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    hold_window = 1;
    push_read(0, pool[1]);
    @(posedge clk);
    bist_start <= 1;
    waited = 0;
    while (!bist_done && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_done)
      fail("bist_done not set after 5000 cycles");
    if (bist_fail != 0)
      fail($sformatf("BIST failures %05b on good memories", bist_fail));
    $display("BIST done after %0d cycles", waited);
    @(negedge clk);
    hold_window = 0;
    bist_start <= 0;
    bist_mode <= 0;
    settle(3000);
    foreach (pool[i])
      push_read(0, pool[i]);
    random_requests(0, 150, 50, pool, 0, CORNER_COUNT + RANDOM_COUNT - 1);
    settle(20000);

    // root gate closed while idle, then opened in the cycle a request arrives
    for (int round = 0; round < 6; round++) begin
      @(posedge clk);
      clk_en <= 0;
      repeat (20 + round) @(posedge clk);
      clk_en <= 1;
      if (round % 2 == 0)
        push_read(0, pool[round]);
      else
        push_write(0, pool[round], WORKLOAD_BASE + round);
      settle(3000);
    end
    @(posedge clk);
    clk_en <= 0;
    repeat (10) @(posedge clk);
    clk_en <= 1;
    flush();
    check_region_codes(0);
  endtask

  // directed cases from the request queue's protocol models
  task automatic test_rqueue();
    bit [25:0] raw_lines [$];
    bit [25:0] x;
    bit [25:0] a;
    int raw_vecs [$];
    int mark;
    int waited;

    for (int i = VEC_RAW_FIRST; i < CORNER_COUNT; i++)
      raw_vecs.push_back(i);
    for (int i = 0; i < 16; i++) begin
      raw_lines.push_back(data_line(13'h0a0, 10, i));
      push_write(0, raw_lines[i], raw_vecs[i % raw_vecs.size()]);
    end
    settle(10000);

    // 1: a read waits behind a full read staging while a younger write of its line is sized
    x = data_line(13'h0a0, 11, 0);
    push_write(0, x, CORNER_BASE + 10);
    settle(3000);
    rsp_ready_hold[0] = 1;
    foreach (raw_lines[i])
      push_read(0, raw_lines[i]);
    push_read(0, x);
    push_write(0, x, CORNER_BASE + 11);
    repeat (400) @(posedge clk);
    rsp_ready_hold[0] = 0;
    push_read(0, x);
    settle(5000);

    // 2: a cold read miss, then a write of the line while the fill is outstanding
    x = data_line(13'h0a1, 12, 4);
    preload(0, x, WORKLOAD_BASE + 1);
    push_read(0, x);
    push_write(0, x, CORNER_BASE + 12);
    push_read(0, x);
    settle(3000);

    // 3: a write of A, then next cycle a read of another group of A's set; an eviction writes A's code back
    a = data_line(13'h0a2, 13, 5);
    push_write(0, a, CORNER_BASE + 13);
    push_read(0, data_line(13'h0a3, 13, 6));
    push_read(0, data_line(13'h0a4, 13, 7));
    push_read(0, data_line(13'h0a5, 13, 8));
    settle(3000);
    push_read(0, a);
    settle(3000);

    // 4: two writes in one group back to back, then reads of both
    push_write(0, data_line(13'h0a6, 14, 1), CORNER_BASE + 14);
    push_write(0, data_line(13'h0a6, 14, 2), CORNER_BASE + 15);
    push_read(0, data_line(13'h0a6, 14, 1));
    push_read(0, data_line(13'h0a6, 14, 2));
    settle(3000);

    // 5: two cold reads of different groups in one set in consecutive cycles
    preload(0, data_line(13'h0a7, 15, 3), WORKLOAD_BASE + 2);
    preload(0, data_line(13'h0a8, 15, 9), WORKLOAD_BASE + 3);
    push_read(0, data_line(13'h0a7, 15, 3));
    push_read(0, data_line(13'h0a8, 15, 9));
    push_read(0, data_line(13'h0a7, 15, 3));
    push_read(0, data_line(13'h0a8, 15, 9));
    settle(3000);

    // 6: raw reads reserve all 64 read staging words, a read and a region read behind them
    rsp_ready_hold[0] = 1;
    foreach (raw_lines[i])
      push_read(0, raw_lines[i]);
    push_read(0, data_line(13'h0a6, 14, 1));
    push_read(0, {REGION_BASE, 17'h00011});
    push_read(0, data_line(13'h0a6, 14, 2));
    repeat (300) @(posedge clk);
    rsp_ready_hold[0] = 0;
    settle(5000);

    // 7: a write, a read whose prefetch evicts the write's group, a second write of the first line
    a = data_line(13'h0b0, 20, 2);
    push_write(0, a, CORNER_BASE + 16);
    push_read(0, data_line(13'h0b2, 20, 0));
    settle(3000);
    preload(0, data_line(13'h0b1, 19, 31), WORKLOAD_BASE + 4);
    push_read(0, data_line(13'h0b1, 19, 31));
    push_write(0, a, CORNER_BASE + 17);
    push_read(0, a);
    settle(3000);

    // 8: a flush raised while a write is half received and requests are queued
    for (int i = 0; i < 6; i++)
      push_write(0, data_line(13'h0b4, 21 + i, i), CORNER_BASE + 18 + i);
    push_read(0, data_line(13'h0b4, 21, 0));
    req_valid_pct[0] = 30;
    waited = 0;
    while (!(drv_active[0] && drv_request[0].write && drv_beat[0] == 2 && req_queue[0].size() >= 2) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("case 8: no write was half received");
    mark = writes_accepted[0];
    cfg_flush <= 1;
    waited = 0;
    while (!sts_flush_done && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!sts_flush_done)
      fail("case 8: flush not done");
    if (writes_accepted[0] != mark + 1)
      fail($sformatf("case 8: %0d writes taken during the flush, expected the half-received one", writes_accepted[0] - mark));
    foreach (write_expect[i])
      if (write_expect[i].channel == 0)
        fail($sformatf("case 8: flush done with the write of %07x not sent", write_expect[i].line));
    check_region_codes(0);

    // 9: flush held after done: nothing is accepted and the cache stays empty
    mark = requests_since_reset[0];
    repeat (200) @(posedge clk);
    if (requests_since_reset[0] != mark)
      fail("case 9: a request was accepted while cfg_flush was held after done");
    mark = fills[0];
    cfg_flush <= 0;
    req_valid_pct[0] = 100;
    settle(5000);
    if (fills[0] == mark)
      fail("case 9: no fill after the flush, so the cache was not empty");

    // 10: two fills outstanding while line reads return between them
    push_write(0, data_line(13'h0c0, 30, 1), CORNER_BASE + 30);
    settle(3000);
    preload(0, data_line(13'h0c1, 31, 4), WORKLOAD_BASE + 5);
    preload(0, data_line(13'h0c2, 31, 5), WORKLOAD_BASE + 6);
    push_read(0, data_line(13'h0c1, 31, 4));
    push_read(0, data_line(13'h0c0, 30, 1));
    push_read(0, data_line(13'h0c2, 31, 5));
    push_read(0, data_line(13'h0c0, 30, 1));
    push_read(0, data_line(13'h0c1, 31, 4));
    push_read(0, data_line(13'h0c2, 31, 5));
    settle(3000);

    // 11: all 32 line slots held by committed reads, so a read of X cannot enter while a
    // younger write of X is sized; once for each write queue entry
    for (int i = 0; i < 8; i++)
      push_write(0, data_line(13'h0c4, 32, i), CORNER_BASE + 20 + i);
    push_write(0, data_line(13'h0c4, 33, 0), VEC_ZERO);
    settle(3000);
    for (int round = 0; round < 8; round++) begin
      rsp_ready_hold[0] = 1;
      for (int i = 0; i < 32; i++)
        push_read(0, data_line(13'h0c4, 33, 0));
      push_read(0, data_line(13'h0c4, 32, round));
      push_write(0, data_line(13'h0c4, 32, round), CORNER_BASE + 30 + round);
      repeat (200) @(posedge clk);
      rsp_ready_hold[0] = 0;
      push_read(0, data_line(13'h0c4, 32, round));
      settle(3000);
    end

    // 12: a late prefix position through the encoder and decoder
    for (int i = 0; i < 4; i++)
      push_write_data(0, data_line(13'h0c6, 34, i), late_prefix_line(11'(900 + 37 * i)));
    for (int i = 0; i < 4; i++)
      push_read(0, data_line(13'h0c6, 34, i));
    settle(3000);
    flush();
    check_region_codes(0);
  endtask

  initial begin
    int limit;
    env_init();
    cfg_meta_base = REGION_BASE;
    cfg_compress = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      env_base[c] = REGION_BASE;
      env_compress[c] = 1;
    end
    if (!$value$plusargs("limit=%d", limit))
      limit = 200000;
    fork
      begin
        #(real'(limit) * period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_bench();
      end
    join_none

    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hazards": test_hazards();
      "raw_stream": test_raw_stream();
      "region": test_region();
      "resets": test_resets();
      "bist": test_bist();
      "rqueue": test_rqueue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycles %0d, write-backs %0d, fills %0d, line reads %0d, line writes %0d", cycle, writebacks[0], fills[0], line_reads[0], line_writes[0]);
    finish_bench();
  end

endmodule

// fabric, controller and scoreboard models shared by the channel and top benches
//
// The including module declares CHANNELS, clk, model_rst_n (the fabric's and
// controller's own reset) and the link buses packed by channel as at the top.
// While hold_window is set the logic behind the links is in reset, so no link
// may show a ready or a valid.

  // per-channel arrays keep at least two entries: the simulator mishandles
  // queue methods on a one-entry array of queues
  localparam int SLOTS = CHANNELS < 2 ? 2 : CHANNELS;

  // run control
  int unsigned cycle = 0;
  int errors = 0;
  int checked_reads = 0;
  int unchecked_reads = 0;
  bit reads_expected = 1;
  int image_checks = 0;
  bit [63:0] rng_state = 64'h9e3779b97f4a7c15;
  string test_name = "";
  bit trace = 0;
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d test %s seed %0d: %s", cycle, test_name, seed, message);
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[40:9];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // vectors
  bit [1023:0] vec_line [VECTOR_COUNT];
  bit [1023:0] vec_stored [VECTOR_COUNT];
  bit [3:0] vec_bursts [VECTOR_COUNT];

  task automatic load_vectors();
    $readmemh("tests/cases/corner_lines.hex", vec_line, CORNER_BASE, CORNER_BASE + CORNER_COUNT - 1);
    $readmemh("tests/cases/corner_stored.hex", vec_stored, CORNER_BASE, CORNER_BASE + CORNER_COUNT - 1);
    $readmemh("tests/cases/corner_bursts.hex", vec_bursts, CORNER_BASE, CORNER_BASE + CORNER_COUNT - 1);
    $readmemh("tests/cases/random_lines.hex", vec_line, RANDOM_BASE, RANDOM_BASE + RANDOM_COUNT - 1);
    $readmemh("tests/cases/random_stored.hex", vec_stored, RANDOM_BASE, RANDOM_BASE + RANDOM_COUNT - 1);
    $readmemh("tests/cases/random_bursts.hex", vec_bursts, RANDOM_BASE, RANDOM_BASE + RANDOM_COUNT - 1);
    $readmemh("tests/cases/workload_lines.hex", vec_line, WORKLOAD_BASE, WORKLOAD_BASE + WORKLOAD_COUNT - 1);
    $readmemh("tests/cases/workload_stored.hex", vec_stored, WORKLOAD_BASE, WORKLOAD_BASE + WORKLOAD_COUNT - 1);
    $readmemh("tests/cases/workload_bursts.hex", vec_bursts, WORKLOAD_BASE, WORKLOAD_BASE + WORKLOAD_COUNT - 1);
    $readmemh("tests/cases/decoder_lines.hex", vec_line, DECODER_BASE, DECODER_BASE + DECODER_COUNT - 1);
    $readmemh("tests/cases/decoder_stored.hex", vec_stored, DECODER_BASE, DECODER_BASE + DECODER_COUNT - 1);
    $readmemh("tests/cases/decoder_bursts.hex", vec_bursts, DECODER_BASE, DECODER_BASE + DECODER_COUNT - 1);
    for (int i = 0; i < VECTOR_COUNT; i++)
      if (vec_bursts[i] < 1 || vec_bursts[i] > 4)
        fail($sformatf("vector %0d has no burst count; tests/cases not loaded", i));
  endtask

  // channel settings as the bench has set them
  bit env_compress [SLOTS];
  bit [8:0] env_base [SLOTS];
  bit absent_is_zero [SLOTS];

  // stimulus control
  int req_valid_pct [SLOTS];
  int req_gap_pct [SLOTS];
  int rsp_ready_pct [SLOTS];
  bit rsp_ready_hold [SLOTS];
  int pc_req_ready_pct [SLOTS];
  int pc_rsp_valid_pct [SLOTS];
  bit hold_window;
  bit sb_unknown [bit [31:0]];

  // fabric request driver
  bit [1023:0] given_lines [$];
  fab_request_t req_queue [SLOTS][$];
  fab_request_t drv_request [SLOTS];
  bit [1023:0] drv_line_data [SLOTS];
  bit drv_active [SLOTS];
  int drv_beat [SLOTS];
  bit [7:0] next_id [SLOTS];
  bit [CHANNELS-1:0] drv_valid;
  bit [CHANNELS*256-1:0] drv_data;
  bit [CHANNELS*26-1:0] drv_addr;
  bit [CHANNELS-1:0] drv_write;
  bit [CHANNELS*8-1:0] drv_id;
  bit [CHANNELS-1:0] drv_rsp_ready;

  // scoreboard
  bit [1023:0] sb_line [bit [31:0]];
  read_expect_t read_expect [SLOTS][$];
  int rsp_beat [SLOTS];
  int requests_since_reset [SLOTS];
  int reads_accepted [SLOTS];
  int writes_accepted [SLOTS];
  int raw_fallback_writes [SLOTS];
  int measure_done [SLOTS][$];
  bit measure_reads [SLOTS];

  // controller memory model
  bit [255:0] memory [bit [31:0]];
  int stored_bursts [bit [31:0]];
  int stored_vec [bit [31:0]];
  bit stored_coded [bit [31:0]];
  write_expect_t write_expect [$];
  pc_beat_t command [SLOTS][$];
  pc_return_t returns [SLOTS][$];
  int last_release [SLOTS];
  bit [CHANNELS-1:0] mem_req_ready;
  bit [CHANNELS-1:0] mem_rsp_valid;
  bit [CHANNELS*128-1:0] mem_rsp_data;
  bit [CHANNELS-1:0] mem_rsp_last;
  int writebacks [SLOTS];
  int fills [SLOTS];
  int line_reads [SLOTS];
  int line_writes [SLOTS];

  // decode latency probe
  bit latency_armed [SLOTS];
  bit [25:0] latency_line [SLOTS];
  int latency_start [SLOTS];
  int latency_end [SLOTS];

  function automatic bit [31:0] line_key(int channel, bit [25:0] line);
    return {3'(channel), 3'b000, line};
  endfunction

  function automatic bit [31:0] burst_key(int channel, bit [27:0] addr);
    return {3'(channel), 1'b0, addr};
  endfunction

  function automatic bit [255:0] memory_burst(int channel, bit [27:0] addr);
    bit [31:0] key;
    key = burst_key(channel, addr);
    if (memory.exists(key))
      return memory[key];
    return '0;
  endfunction

  function automatic bit [1023:0] memory_line(int channel, bit [25:0] line);
    bit [1023:0] data;
    for (int b = 0; b < 4; b++)
      data[256*b +: 256] = memory_burst(channel, {line, 2'(b)});
    return data;
  endfunction

  function automatic bit [1:0] memory_code(int channel, bit [25:0] line);
    bit [255:0] burst;
    burst = memory_burst(channel, code_burst(line, env_base[channel]));
    return burst[code_bit(line) +: 2];
  endfunction

  function automatic void set_memory_code(int channel, bit [25:0] line, bit [1:0] code);
    bit [255:0] burst;
    bit [27:0] addr;
    addr = code_burst(line, env_base[channel]);
    burst = memory_burst(channel, addr);
    burst[code_bit(line) +: 2] = code;
    memory[burst_key(channel, addr)] = burst;
  endfunction

  // place a stored line in the controller memory with its code, as if written earlier
  function automatic void preload(int channel, bit [25:0] line, int vec);
    for (int b = 0; b < 4; b++)
      memory[burst_key(channel, {line, 2'(b)})] = vec_stored[vec][256*b +: 256];
    set_memory_code(channel, line, 2'(vec_bursts[vec] - 1));
    stored_bursts[line_key(channel, line)] = vec_bursts[vec];
    stored_coded[line_key(channel, line)] = 1;
    stored_vec[line_key(channel, line)] = vec;
    sb_line[line_key(channel, line)] = vec_line[vec];
  endfunction

  function automatic void push_write(int channel, bit [25:0] line, int vec);
    fab_request_t request;
    request.write = 1;
    request.line = line;
    request.vec = vec;
    request.given = -1;
    req_queue[channel].push_back(request);
  endfunction

  function automatic void push_write_data(int channel, bit [25:0] line, bit [1023:0] data);
    fab_request_t request;
    request.write = 1;
    request.line = line;
    request.vec = -1;
    request.given = given_lines.size();
    given_lines.push_back(data);
    req_queue[channel].push_back(request);
  endfunction

  function automatic void push_read(int channel, bit [25:0] line);
    fab_request_t request;
    request.write = 0;
    request.line = line;
    request.vec = -1;
    request.given = -1;
    req_queue[channel].push_back(request);
  endfunction

  function automatic bit [1023:0] request_data(fab_request_t request);
    if (request.given >= 0)
      return given_lines[request.given];
    if (request.vec >= 0)
      return vec_line[request.vec];
    return '0;
  endfunction

  function automatic void forget_line(int channel, bit [25:0] line);
    bit [31:0] key;
    key = line_key(channel, line);
    if (sb_line.exists(key))
      sb_line.delete(key);
    sb_unknown[key] = 1;
  endfunction

  function automatic void forget_channel(int channel);
    bit [31:0] key;
    bit [31:0] keys [$];
    foreach (sb_line[k])
      if (k[31:29] == 3'(channel))
        keys.push_back(k);
    foreach (keys[i])
      sb_line.delete(keys[i]);
    keys.delete();
    foreach (stored_coded[k])
      if (k[31:29] == 3'(channel))
        keys.push_back(k);
    foreach (keys[i])
      stored_coded.delete(keys[i]);
    keys.delete();
    foreach (sb_unknown[k])
      if (k[31:29] == 3'(channel))
        keys.push_back(k);
    foreach (keys[i])
      sb_unknown.delete(keys[i]);
    absent_is_zero[channel] = 0;
  endfunction

  // write accepted: the line's new data and the image the controller must see
  function automatic void accept_write(int channel, fab_request_t request);
    write_expect_t expect_write;
    bit raw_path;
    bit [1023:0] data;
    data = request_data(request);
    sb_line[line_key(channel, request.line)] = data;
    if (sb_unknown.exists(line_key(channel, request.line)))
      sb_unknown.delete(line_key(channel, request.line));
    raw_path = !env_compress[channel] || in_region(request.line, env_base[channel]);
    expect_write.channel = channel;
    expect_write.line = request.line;
    expect_write.coded = !raw_path;
    expect_write.vec = request.vec;
    if (raw_path) begin
      expect_write.bursts = 4;
      expect_write.image = data;
    end else if (request.vec >= 0) begin
      expect_write.bursts = vec_bursts[request.vec];
      expect_write.image = vec_stored[request.vec];
      if (vec_bursts[request.vec] == 4)
        raw_fallback_writes[channel]++;
    end else begin
      expect_write.bursts = 0;
      expect_write.image = '0;
    end
    write_expect.push_back(expect_write);
    writes_accepted[channel]++;
  endfunction

  function automatic void accept_read(int channel, fab_request_t request, bit [7:0] id);
    read_expect_t expect_read;
    bit [31:0] key;
    key = line_key(channel, request.line);
    expect_read.id = id;
    expect_read.line = request.line;
    expect_read.accepted = int'(cycle);
    expect_read.first_valid = -1;
    expect_read.measure = measure_reads[channel];
    expect_read.check = 1;
    if ((in_region(request.line, env_base[channel]) && env_compress[channel]) || sb_unknown.exists(key)) begin
      expect_read.check = 0;
      expect_read.data = '0;
    end else if (sb_line.exists(key)) begin
      expect_read.data = sb_line[key];
    end else if (absent_is_zero[channel]) begin
      expect_read.data = '0;
    end else if (!env_compress[channel]) begin
      expect_read.data = memory_line(channel, request.line);
    end else begin
      // after a reset the codes come from the region: the line is known when
      // its code agrees with the image last written to it
      bit [1:0] code;
      code = memory_code(channel, request.line);
      expect_read.check = 0;
      expect_read.data = '0;
      if (code == 3) begin
        expect_read.check = 1;
        expect_read.data = memory_line(channel, request.line);
      end else if (stored_vec.exists(key) && stored_bursts[key] == int'(code) + 1 && stored_vec[key] >= 0) begin
        expect_read.check = 1;
        expect_read.data = vec_line[stored_vec[key]];
      end else if (!stored_bursts.exists(key) && code == 0 && memory_line(channel, request.line) == 0) begin
        expect_read.check = 1;
      end
    end
    read_expect[channel].push_back(expect_read);
    reads_accepted[channel]++;
  endfunction

  // models reset with rst_n: every transfer in flight is cancelled
  function automatic void cancel_channel(int channel);
    write_expect_t kept [$];
    req_queue[channel].delete();
    drv_active[channel] = 0;
    drv_beat[channel] = 0;
    read_expect[channel].delete();
    rsp_beat[channel] = 0;
    command[channel].delete();
    returns[channel].delete();
    foreach (write_expect[i])
      if (write_expect[i].channel != channel)
        kept.push_back(write_expect[i]);
    write_expect = kept;
    requests_since_reset[channel] = 0;
    reads_accepted[channel] = 0;
    writes_accepted[channel] = 0;
    raw_fallback_writes[channel] = 0;
    latency_armed[channel] = 0;
    forget_channel(channel);
  endfunction

  assign fab_req_valid = drv_valid & {CHANNELS{model_rst_n}};
  assign fab_req_data = drv_data;
  assign fab_req_addr = drv_addr;
  assign fab_req_write = drv_write;
  assign fab_req_id = drv_id;
  assign fab_rsp_ready = drv_rsp_ready;
  assign pc_req_ready = mem_req_ready;
  assign pc_rsp_valid = mem_rsp_valid & {CHANNELS{model_rst_n}};
  assign pc_rsp_data = mem_rsp_data;
  assign pc_rsp_last = mem_rsp_last;

  always @(posedge clk) cycle <= cycle + 1;

  // fabric request driver and scoreboard
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!model_rst_n) begin
        drv_valid[c] <= 0;
        drv_active[c] = 0;
      end else begin
        bit moved;
        moved = fab_req_valid[c] && fab_req_ready[c] && drv_active[c];
        if (moved && trace)
          $display("trace %0d ch%0d fab_req write %0d line %07x id %02x beat %0d", cycle, c, drv_request[c].write, drv_request[c].line, drv_id[c*8 +: 8], drv_beat[c]);
        if (moved) begin
          if (drv_request[c].write && drv_beat[c] < 3) begin
            drv_beat[c]++;
          end else begin
            if (drv_request[c].write)
              accept_write(c, drv_request[c]);
            else
              accept_read(c, drv_request[c], drv_id[c*8 +: 8]);
            requests_since_reset[c]++;
            drv_active[c] = 0;
            next_id[c]++;
          end
        end
        if (moved || !fab_req_valid[c]) begin
          if (!drv_active[c] && req_queue[c].size() > 0 && !chance(req_gap_pct[c])) begin
            drv_request[c] = req_queue[c].pop_front();
            drv_line_data[c] = request_data(drv_request[c]);
            drv_active[c] = 1;
            drv_beat[c] = 0;
          end
          if (drv_active[c] && chance(req_valid_pct[c])) begin
            drv_valid[c] <= 1;
            drv_write[c] <= drv_request[c].write;
            drv_addr[c*26 +: 26] <= drv_request[c].line;
            drv_id[c*8 +: 8] <= next_id[c];
            drv_data[c*256 +: 256] <= drv_request[c].write ? drv_line_data[c][256*drv_beat[c] +: 256] : {8{rnd()}};
          end else begin
            drv_valid[c] <= 0;
            drv_data[c*256 +: 256] <= {8{rnd()}};
          end
        end
      end
    end
  end

  // fabric response monitor
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      drv_rsp_ready[c] <= !rsp_ready_hold[c] && chance(rsp_ready_pct[c]);
      if (hold_window) begin
        if (fab_rsp_valid[c])
          fail($sformatf("channel %0d fab_rsp_valid while held in reset", c));
        if (fab_req_ready[c])
          fail($sformatf("channel %0d fab_req_ready while held in reset", c));
      end else if (fab_rsp_valid[c] && model_rst_n) begin
        if (read_expect[c].size() == 0) begin
          fail($sformatf("channel %0d response beat with no read outstanding", c));
        end else begin
          if (read_expect[c][0].first_valid < 0) begin
            read_expect[c][0].first_valid = int'(cycle);
            if (latency_armed[c] && latency_start[c] >= 0 && latency_end[c] < 0 && read_expect[c][0].line == latency_line[c])
              latency_end[c] = int'(cycle);
          end
          if (fab_rsp_ready[c] && trace)
            $display("trace %0d ch%0d fab_rsp id %02x last %0d", cycle, c, fab_rsp_id[c*8 +: 8], fab_rsp_last[c]);
          if (fab_rsp_ready[c]) begin
            read_expect_t head;
            head = read_expect[c][0];
            if (fab_rsp_id[c*8 +: 8] !== head.id)
              fail($sformatf("channel %0d response id %02x, expected %02x (line %07x)", c, fab_rsp_id[c*8 +: 8], head.id, head.line));
            if (fab_rsp_last[c] !== (rsp_beat[c] == 3))
              fail($sformatf("channel %0d fab_rsp_last %0d on beat %0d", c, fab_rsp_last[c], rsp_beat[c]));
            if (head.check && fab_rsp_data[c*256 +: 256] !== head.data[256*rsp_beat[c] +: 256])
              fail($sformatf("channel %0d line %07x beat %0d data %064x expected %064x", c, head.line, rsp_beat[c], fab_rsp_data[c*256 +: 256], head.data[256*rsp_beat[c] +: 256]));
            if (rsp_beat[c] == 3) begin
              if (head.check)
                checked_reads++;
              else
                unchecked_reads++;
              if (head.measure)
                measure_done[c].push_back(int'(cycle));
              void'(read_expect[c].pop_front());
              rsp_beat[c] = 0;
            end else begin
              rsp_beat[c]++;
            end
          end
        end
      end
    end
  end

  function automatic bit full_strobes(int first, int count, int channel);
    for (int i = first; i < first + count; i++)
      if (command[channel][i].strb != 16'hffff)
        return 0;
    return 1;
  endfunction

  function automatic void controller_write(int channel);
    int beats;
    int bursts;
    bit [27:0] addr;
    bit [25:0] line;
    beats = command[channel].size();
    addr = command[channel][0].addr;
    if (beats % 2 != 0 || beats > 8) begin
      fail($sformatf("channel %0d write command of %0d beats", channel, beats));
      return;
    end
    bursts = beats / 2;
    for (int b = 0; b < bursts; b++)
      if (command[channel][2*b].addr != addr + 28'(b) || command[channel][2*b+1].addr != addr + 28'(b))
        fail($sformatf("channel %0d write command burst %0d at %07x, expected %07x", channel, b, command[channel][2*b].addr, addr + 28'(b)));

    if (bursts == 1 && !full_strobes(0, 2, channel)) begin
      bit [15:0] low;
      bit [15:0] high;
      bit [255:0] word;
      low = command[channel][0].strb;
      high = command[channel][1].strb;
      if (!in_region(addr[27:2], env_base[channel]))
        fail($sformatf("channel %0d write-back to %07x outside the region", channel, addr));
      if (!((low == 16'h00ff || low == 16'hff00) && high == 0) && !((high == 16'h00ff || high == 16'hff00) && low == 0))
        fail($sformatf("channel %0d write-back strobes %04x %04x", channel, low, high));
      word = memory_burst(channel, addr);
      for (int i = 0; i < 16; i++) begin
        if (low[i])
          word[8*i +: 8] = command[channel][0].data[8*i +: 8];
        if (high[i])
          word[128 + 8*i +: 8] = command[channel][1].data[8*i +: 8];
      end
      memory[burst_key(channel, addr)] = word;
      writebacks[channel]++;
      return;
    end

    if (!full_strobes(0, beats, channel))
      fail($sformatf("channel %0d line write to %07x with partial strobes", channel, addr));
    if (addr[1:0] != 0)
      fail($sformatf("channel %0d line write starts at burst %0d", channel, addr[1:0]));
    line = addr[27:2];
    begin
      int found;
      found = -1;
      foreach (write_expect[i])
        if (found < 0 && write_expect[i].channel == channel && write_expect[i].line == line)
          found = i;
      if (found < 0) begin
        fail($sformatf("channel %0d line write to %07x with no write accepted", channel, line));
      end else begin
        write_expect_t expect_write;
        expect_write = write_expect[found];
        write_expect.delete(found);
        if (expect_write.bursts != 0) begin
          image_checks++;
          if (expect_write.bursts != bursts)
            fail($sformatf("channel %0d line %07x stored in %0d bursts, expected %0d", channel, line, bursts, expect_write.bursts));
          else
            for (int b = 0; b < 2 * bursts; b++)
              if (command[channel][b].data != expect_write.image[128*b +: 128])
                fail($sformatf("channel %0d line %07x stored beat %0d %032x, expected %032x", channel, line, b, command[channel][b].data, expect_write.image[128*b +: 128]));
        end
        stored_coded[line_key(channel, line)] = expect_write.coded;
        stored_vec[line_key(channel, line)] = expect_write.vec;
      end
    end
    for (int b = 0; b < bursts; b++)
      memory[burst_key(channel, addr + 28'(b))] = {command[channel][2*b+1].data, command[channel][2*b].data};
    stored_bursts[line_key(channel, line)] = bursts;
    line_writes[channel]++;
  endfunction

  function automatic void controller_read(int channel);
    int bursts;
    bit [27:0] addr;
    bit [25:0] line;
    bit fill;
    bit [31:0] key;
    int start;
    bursts = command[channel].size();
    addr = command[channel][0].addr;
    line = addr[27:2];
    key = line_key(channel, line);
    fill = bursts == 1 && in_region(line, env_base[channel]) && env_compress[channel];
    if (bursts > 4)
      fail($sformatf("channel %0d read command of %0d beats", channel, bursts));
    for (int b = 0; b < bursts; b++) begin
      if (command[channel][b].addr != addr + 28'(b))
        fail($sformatf("channel %0d read command beat %0d at %07x, expected %07x", channel, b, command[channel][b].addr, addr + 28'(b)));
      if (command[channel][b].strb != 0 || command[channel][b].data != 0)
        fail($sformatf("channel %0d read command beat %0d carries data or strobes", channel, b));
    end
    if (fill) begin
      fills[channel]++;
    end else begin
      line_reads[channel]++;
      if (addr[1:0] != 0)
        fail($sformatf("channel %0d line read starts at burst %0d", channel, addr[1:0]));
      if ((!env_compress[channel] || in_region(line, env_base[channel])) && bursts != 4)
        fail($sformatf("channel %0d raw line %07x read in %0d bursts", channel, line, bursts));
      else if (env_compress[channel] && stored_coded.exists(key) && stored_coded[key] && stored_bursts[key] != bursts)
        fail($sformatf("channel %0d line %07x read in %0d bursts, stored in %0d", channel, line, bursts, stored_bursts[key]));
    end
    start = int'(cycle) + CONTROLLER_LATENCY;
    if (start <= last_release[channel])
      start = last_release[channel] + 1;
    for (int b = 0; b < bursts; b++) begin
      bit [255:0] data;
      data = memory_burst(channel, addr + 28'(b));
      for (int h = 0; h < 2; h++) begin
        pc_return_t beat;
        beat.data = data[128*h +: 128];
        beat.last = (b == bursts - 1) && h == 1;
        beat.release_cycle = start;
        beat.first_of_line = !fill && b == 0 && h == 0;
        beat.line = line;
        returns[channel].push_back(beat);
        last_release[channel] = start;
        start++;
      end
    end
  endfunction

  // controller: takes commands, applies writes and reads in command order
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!model_rst_n) begin
        command[c].delete();
        returns[c].delete();
        mem_req_ready[c] <= 0;
        mem_rsp_valid[c] <= 0;
      end else begin
        if (hold_window) begin
          if (pc_req_valid[c])
            fail($sformatf("channel %0d pc_req_valid while held in reset", c));
          if (pc_rsp_ready[c])
            fail($sformatf("channel %0d pc_rsp_ready while held in reset", c));
        end
        if (pc_req_valid[c] && pc_req_ready[c]) begin
          pc_beat_t beat;
          if (trace)
            $display("trace %0d ch%0d pc_req write %0d addr %07x strb %04x last %0d data %032x", cycle, c, pc_req_write[c], pc_req_addr[c*28 +: 28], pc_req_strb[c*16 +: 16], pc_req_last[c], pc_req_data[c*128 +: 128]);
          if (requests_since_reset[c] == 0)
            fail($sformatf("channel %0d controller command with no request since reset", c));
          beat.write = pc_req_write[c];
          beat.addr = pc_req_addr[c*28 +: 28];
          beat.data = pc_req_data[c*128 +: 128];
          beat.strb = pc_req_strb[c*16 +: 16];
          if (command[c].size() > 0 && command[c][0].write != beat.write)
            fail($sformatf("channel %0d command mixes reads and writes", c));
          command[c].push_back(beat);
          if (pc_req_last[c]) begin
            if (command[c][0].write)
              controller_write(c);
            else
              controller_read(c);
            command[c].delete();
          end
        end
        mem_req_ready[c] <= chance(pc_req_ready_pct[c]);

        begin
          if (pc_rsp_valid[c] && pc_rsp_ready[c]) begin
            if (trace)
              $display("trace %0d ch%0d pc_rsp last %0d data %032x", cycle, c, pc_rsp_last[c], pc_rsp_data[c*128 +: 128]);
            if (returns[c].size() == 0) begin
              fail($sformatf("channel %0d controller model lost its response queue", c));
            end else begin
              if (returns[c][0].first_of_line && latency_armed[c] && returns[c][0].line == latency_line[c] && latency_start[c] < 0)
                latency_start[c] = int'(cycle);
              void'(returns[c].pop_front());
            end
          end
          if ((!mem_rsp_valid[c] || pc_rsp_ready[c]) && returns[c].size() > 0 && returns[c][0].release_cycle <= int'(cycle) + 1 && chance(pc_rsp_valid_pct[c])) begin
            mem_rsp_valid[c] <= 1;
            mem_rsp_data[c*128 +: 128] <= returns[c][0].data;
            mem_rsp_last[c] <= returns[c][0].last;
          end else if (!mem_rsp_valid[c] || pc_rsp_ready[c]) begin
            mem_rsp_valid[c] <= 0;
            mem_rsp_data[c*128 +: 128] <= {4{rnd()}};
            mem_rsp_last[c] <= 0;
          end
        end
      end
    end
  end

  // settings and helpers for the tests
  task automatic env_init();
    for (int c = 0; c < CHANNELS; c++) begin
      env_compress[c] = 0;
      env_base[c] = 0;
      absent_is_zero[c] = 1;
      req_valid_pct[c] = 100;
      req_gap_pct[c] = 0;
      rsp_ready_pct[c] = 100;
      rsp_ready_hold[c] = 0;
      pc_req_ready_pct[c] = 100;
      pc_rsp_valid_pct[c] = 100;
      drv_active[c] = 0;
      drv_beat[c] = 0;
      next_id[c] = 8'(c * 32);
      rsp_beat[c] = 0;
      requests_since_reset[c] = 0;
      reads_accepted[c] = 0;
      writes_accepted[c] = 0;
      raw_fallback_writes[c] = 0;
      measure_reads[c] = 0;
      last_release[c] = 0;
      writebacks[c] = 0;
      fills[c] = 0;
      line_reads[c] = 0;
      line_writes[c] = 0;
      latency_armed[c] = 0;
      latency_start[c] = -1;
      latency_end[c] = -1;
    end
    hold_window = 0;
    drv_valid = '0;
    drv_data = '0;
    drv_addr = '0;
    drv_write = '0;
    drv_id = '0;
    drv_rsp_ready = '0;
    mem_req_ready = '0;
    mem_rsp_valid = '0;
    mem_rsp_data = '0;
    mem_rsp_last = '0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (rng_state == 0)
      rng_state = 1;
    load_vectors();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit channel_quiet(int channel);
    int pending;
    pending = 0;
    foreach (write_expect[i])
      if (write_expect[i].channel == channel)
        pending++;
    return req_queue[channel].size() == 0 && !drv_active[channel] && read_expect[channel].size() == 0 &&
           pending == 0 && command[channel].size() == 0 && returns[channel].size() == 0;
  endfunction

  // wait until every request of the channels has completed
  task automatic drain(bit [CHANNELS-1:0] channels, int limit);
    int waited;
    bit quiet;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      quiet = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && !channel_quiet(c))
          quiet = 0;
    end while (!quiet && waited < limit);
    if (!quiet)
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && !channel_quiet(c)) begin
          int pending;
          pending = 0;
          foreach (write_expect[i])
            if (write_expect[i].channel == c)
              pending++;
          fail($sformatf("channel %0d not drained after %0d cycles: %0d queued, %0d reads and %0d writes outstanding", c, limit, req_queue[c].size(), read_expect[c].size(), pending));
        end
  endtask

  // consistency of the region with the stored lines, once every dirty way word is written back
  function automatic void check_region_codes(int channel);
    int checked;
    checked = 0;
    foreach (stored_coded[k])
      if (k[31:29] == 3'(channel) && stored_coded[k]) begin
        bit [25:0] line;
        line = k[25:0];
        if (int'(memory_code(channel, line)) != stored_bursts[k] - 1)
          fail($sformatf("channel %0d line %07x code %0d in the region, stored in %0d bursts", channel, line, memory_code(channel, line), stored_bursts[k]));
        checked++;
      end
    if (checked == 0)
      fail($sformatf("channel %0d region check found no compressed line", channel));
  endfunction

  // a mix of requests over a line pool, data from the vector range given
  task automatic random_requests(int channel, int count, int read_pct, bit [25:0] lines [$], int vec_low, int vec_high);
    for (int i = 0; i < count; i++) begin
      bit [25:0] line;
      line = lines[rnd() % lines.size()];
      if (chance(read_pct))
        push_read(channel, line);
      else
        push_write(channel, line, rnd_range(vec_low, vec_high));
    end
  endtask

  function automatic real mean_interval(int channel);
    int count;
    count = measure_done[channel].size();
    if (count < 2)
      return -1.0;
    return real'(measure_done[channel][count-1] - measure_done[channel][0]) / real'(count - 1);
  endfunction

  task automatic finish_bench();
    $display("reads checked %0d, unchecked %0d, stored images checked %0d", checked_reads, unchecked_reads, image_checks);
    if (errors == 0 && (checked_reads > 0 || !reads_expected))
      $display("BENCH PASS");
    else begin
      if (checked_reads == 0 && reads_expected)
        $display("ERROR no read was checked");
      $display("BENCH FAIL test %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  endtask

`timescale 1ps / 1fs

module mce_cut_write_tb;

  localparam int CHANNELS = 8;
  localparam real HCLK_PS = 2000.0;
  localparam real CLK_PS = 714.286;
  localparam int PHASE_STEP_PS = 5;
  localparam int PHASES = int'($ceil(CLK_PS / PHASE_STEP_PS));
  localparam int DRAWS = 6;
  localparam int TARGETS = 4;
  localparam int CUT_EDGES = 3;
  localparam int BITS = 44;
  localparam int SHOWN = 2;
  localparam int SETTLE_LIMIT = 400;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  bit   clk_run = 1;

  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // clocks
  always #(HCLK_PS / 2.0) hclk = ~hclk;

  // clk parks low when clk_run falls and rises again the moment clk_run is set
  initial begin
    forever begin
      wait (clk_run);
      clk = 1;
      #(CLK_PS / 2.0);
      clk = 0;
      #(CLK_PS / 2.0);
    end
  end

  // design
  logic                     ahb_clock;
  logic                     core_reset_n;
  logic [CHANNELS-1:0]      station_reset_n;
  logic                     core_in_reset_ahb;
  logic                     access_request;
  logic [9:0]               access_address;
  logic                     access_write;
  logic [31:0]              access_data;
  logic                     access_acknowledge;
  logic [31:0]              access_response_data;
  logic                     access_response_error;
  logic                     command_valid;
  logic [9:0]               command_address;
  logic                     command_write;
  logic [31:0]              command_data;
  logic                     command_acknowledge;
  logic [31:0]              command_response_data;
  logic                     command_response_error;

  // the crossing, each bit late by its own delay
  logic [BITS-1:0] access_word;
  logic [BITS-1:0] access_late;
  int              bit_delay [BITS];

  assign access_word = {access_request, access_address, access_write, access_data};

  for (genvar i = 0; i < BITS; i++) begin : crossing
    always @(access_word[i]) access_late[i] <= #(bit_delay[i]) access_word[i];
  end

  mce_clock_reset #(
    .CHANNELS (CHANNELS)
  ) u_clock_reset (
    .core_clock             (clk),
    .hclk                   (hclk),
    .tck                    (1'b0),
    .test_clk               (1'b0),
    .test_mode              (1'b0),
    .ahb_clock              (ahb_clock),
    .tap_clock              (),
    .rst_n                  (rst_n),
    .hresetn                (hresetn),
    .core_reset_n           (core_reset_n),
    .station_reset_n        (station_reset_n),
    .channel_reset_n        (),
    .channel_hold           (),
    .channel_bist_mode      (),
    .channel_bist_start     (),
    .core_in_reset_ahb      (core_in_reset_ahb),
    .access_request         (access_late[43]),
    .access_address         (access_late[42:33]),
    .access_write           (access_late[32]),
    .access_data            (access_late[31:0]),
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
    .bist_mode_tck          (1'b0),
    .bist_start_tck         (1'b0),
    .channel_bist_done      ('0),
    .channel_bist_fail      ('0),
    .bist_done_tck          (),
    .bist_fail_tck          ()
  );

  // status inputs held still, so the counters and flush handshake keep their state
  mce_ahb_regs #(
    .CHANNELS (CHANNELS)
  ) u_ahb_regs (
    .hclk                   (ahb_clock),
    .hresetn                (hresetn),
    .hsel                   (hsel),
    .haddr                  (haddr[11:2]),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hreadyout),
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
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .command_valid          (command_valid),
    .command_address        (command_address),
    .command_write          (command_write),
    .command_data           (command_data),
    .command_acknowledge    (command_acknowledge),
    .command_response_data  (command_response_data),
    .command_response_error (command_response_error),
    .station_reset_n        (station_reset_n),
    .cfg_compress           (),
    .cfg_meta_base          (),
    .cfg_flush              (),
    .sts_flush_done         ('0),
    .sts_read_line          ('0),
    .sts_write_line         ('0),
    .sts_raw_line           ('0),
    .sts_meta_miss          ('0),
    .busy                   ('0),
    .clock_running          ('1),
    .clock_ran              ('1),
    .flush_pending          (),
    .idle_enable            (),
    .idle_cycles            ()
  );

  // station state by channel
  typedef struct packed {
    logic        compress;
    logic [8:0]  meta_base;
    logic        idle_enable;
    logic [7:0]  idle_cycles;
    logic        flush_requested;
    logic        flush_raised;
    logic [31:0] reads;
    logic [31:0] writes;
    logic [31:0] raw;
    logic [31:0] misses;
  } station_t;

  typedef station_t bank_t [CHANNELS];

  station_t station [CHANNELS];
  logic [CHANNELS-1:0] bus_valid;

  for (genvar s = 0; s < CHANNELS; s++) begin : probe
    localparam int Channel = (2 * s < CHANNELS) ? 2 * s : 2 * (CHANNELS - 1 - s) + 1;

    assign station[Channel] = '{
      compress:        u_ahb_regs.station[s].u_channel_registers.compress_q,
      meta_base:       u_ahb_regs.station[s].u_channel_registers.meta_base_q,
      idle_enable:     u_ahb_regs.station[s].u_channel_registers.idle_enable_q,
      idle_cycles:     u_ahb_regs.station[s].u_channel_registers.idle_cycles_q,
      flush_requested: u_ahb_regs.station[s].u_channel_registers.flush_requested_q,
      flush_raised:    u_ahb_regs.station[s].u_channel_registers.flush_raised_q,
      reads:           u_ahb_regs.station[s].u_channel_registers.reads_q,
      writes:          u_ahb_regs.station[s].u_channel_registers.writes_q,
      raw:             u_ahb_regs.station[s].u_channel_registers.raw_q,
      misses:          u_ahb_regs.station[s].u_channel_registers.misses_q
    };
    assign bus_valid[s] = u_ahb_regs.station[s].u_channel_registers.request_valid_out;
  end

  function automatic bank_t snapshot();
    bank_t bank;
    for (int c = 0; c < CHANNELS; c++)
      bank[c] = station[c];
    return bank;
  endfunction

  // a write as the stations take it
  function automatic bank_t written(bank_t bank, logic [9:0] word, logic [31:0] data);
    for (int c = 0; c < CHANNELS; c++) begin
      if (word == 10'h001)
        bank[c].compress = data[c];
      if (word == 10'h002) begin
        bank[c].idle_enable = data[0];
        bank[c].idle_cycles = data[15:8];
      end
      if (word == 10'h010 + 10'(c) && !bank[c].compress)
        bank[c].meta_base = data[8:0];
    end
    return bank;
  endfunction

  function automatic bit same(bank_t left, bank_t right);
    for (int c = 0; c < CHANNELS; c++)
      if (left[c] !== right[c])
        return 0;
    return 1;
  endfunction

  function automatic string differences(bank_t previous, bank_t after);
    string text = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (after[c].compress !== previous[c].compress)
        text = {text, $sformatf(" CTRL[%0d] %b->%b", c, previous[c].compress, after[c].compress)};
      if (after[c].meta_base !== previous[c].meta_base)
        text = {text, $sformatf(" META_BASE[%0d] %03x->%03x", c, previous[c].meta_base, after[c].meta_base)};
      if (after[c].idle_enable !== previous[c].idle_enable || after[c].idle_cycles !== previous[c].idle_cycles)
        text = {text, $sformatf(" IDLE(station %0d) %b/%02x->%b/%02x", c, previous[c].idle_enable,
                                previous[c].idle_cycles, after[c].idle_enable, after[c].idle_cycles)};
      if (after[c].flush_requested !== previous[c].flush_requested || after[c].flush_raised !== previous[c].flush_raised)
        text = {text, $sformatf(" FLUSH[%0d] %b%b->%b%b", c, previous[c].flush_requested, previous[c].flush_raised,
                                after[c].flush_requested, after[c].flush_raised)};
      if ({after[c].reads, after[c].writes, after[c].raw, after[c].misses}
          !== {previous[c].reads, previous[c].writes, previous[c].raw, previous[c].misses})
        text = {text, $sformatf(" counters[%0d]", c)};
    end
    return text;
  endfunction

  // a register of one station, by number
  localparam int FIELDS = 5;

  function automatic logic [127:0] field(station_t state, int number);
    case (number)
      0: return 128'(state.compress);
      1: return 128'(state.meta_base);
      2: return 128'({state.idle_enable, state.idle_cycles});
      3: return 128'({state.flush_requested, state.flush_raised});
      default: return {state.reads, state.writes, state.raw, state.misses};
    endcase
  endfunction

  // CTRL and IDLE are one register each across the stations
  function automatic bit shared(int number);
    return number == 0 || number == 2;
  endfunction

  function automatic logic [1023:0] register(bank_t bank, int number, int channel);
    logic [1023:0] value;
    if (!shared(number))
      return 1024'(field(bank[channel], number));
    value = '0;
    for (int c = 0; c < CHANNELS; c++)
      value[128*c +: 128] = field(bank[c], number);
    return value;
  endfunction

  // registers that differ from both the old state and the written one, and whether a register that the
  // write does not address changed
  function automatic void judge(bank_t previous, bank_t after, bank_t expected, output int wrong_count,
                                output bit other);
    wrong_count = 0;
    other = 0;
    for (int number = 0; number < FIELDS; number++) begin
      for (int c = 0; c < (shared(number) ? 1 : CHANNELS); c++) begin
        if (register(after, number, c) !== register(previous, number, c)) begin
          wrong_count += register(after, number, c) !== register(expected, number, c);
          other |= register(expected, number, c) === register(previous, number, c);
        end
      end
    end
  endfunction

  // writes that are cut, and the old value written before each
  // The old value is no bit-subset of the cut write's data, so that a mix of zeros and data bits shows.
  // META_BASE has only 9 bits, so there every old value is a subset of 0x1ff and only 0x0a5 itself hides.
  function automatic void target(int index, output string name, output logic [9:0] word, output logic [31:0] data,
                                 output logic [31:0] old);
    case (index)
      0: begin name = "META_BASE[1]"; word = 10'h011; data = 32'h1ff; old = 32'h0a5; end
      1: begin name = "META_BASE[7]"; word = 10'h017; data = 32'h1ff; old = 32'h0a5; end
      2: begin name = "CTRL"; word = 10'h001; data = 32'ha5; old = 32'h5a; end
      default: begin name = "IDLE"; word = 10'h002; data = 32'h0f01; old = 32'h3000; end
    endcase
  endfunction

  // per-bit delays, the first three draws within 40..120 ps and the rest within 10..700 ps
  function automatic void draw_delays(int draw);
    int unsigned state = 32'h9e3779b9 ^ (draw * 32'h01000193 + 1);
    int low = draw < 3 ? 40 : 10;
    int high = draw < 3 ? 120 : 700;
    for (int i = 0; i < BITS; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bit_delay[i] = low + int'(state % (high - low + 1));
    end
  endfunction

  // ahb-lite transfers, driven and sampled at the falling edge of hclk
  task automatic address_phase(logic [9:0] word, logic write);
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = {word, 2'b00};
  endtask

  task automatic data_phase(logic [31:0] data);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
  endtask

  task automatic ahb_write(logic [9:0] word, logic [31:0] data, output bit error);
    address_phase(word, 1);
    data_phase(data);
    while (!hreadyout)
      @(negedge hclk);
    error = hresp;
  endtask

  bit settle_timeout;

  // both sides idle, the request and its acknowledge fallen
  task automatic settle();
    int idle = 0;
    settle_timeout = 0;
    for (int cycle = 0; cycle < SETTLE_LIMIT && idle < 8; cycle++) begin
      @(negedge clk);
      if (hreadyout && !access_request && !access_acknowledge && !command_valid && !command_acknowledge
          && u_clock_reset.request_sync === 1'b0 && bus_valid === '0 && !u_ahb_regs.launch_q)
        idle++;
      else
        idle = 0;
    end
    if (idle < 8)
      settle_timeout = 1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    while (core_in_reset_ahb !== 1'b0 || station_reset_n !== '1)
      @(negedge clk);
    repeat (4) @(negedge hclk);
  endtask

  // clk rises offset ps after a rising edge of hclk, then runs at its period
  task automatic restart_clock(int offset);
    clk_run = 0;
    #(2.0 * CLK_PS);
    @(posedge hclk);
    #(offset);
    clk_run = 1;
  endtask

  int trials [TARGETS];
  int cut_trials [CUT_EDGES];
  int cut_took_effect [CUT_EDGES];
  int cut_unchanged [CUT_EDGES];
  int wrong [TARGETS];
  int wrong_trials [TARGETS];
  int took_effect [TARGETS];
  int elsewhere [TARGETS];
  int shown [TARGETS];
  int landed;
  int bench_errors;

  task automatic bench_error(string text);
    bench_errors++;
    if (bench_errors <= SHOWN)
      $display("ERROR %s", text);
  endtask

  // an uncut write must land as written and change nothing else
  task automatic uncut_write(logic [9:0] word, logic [31:0] data, string context_text);
    bank_t previous;
    bank_t after;
    bit error;
    previous = snapshot();
    ahb_write(word, data, error);
    settle();
    after = snapshot();
    if (error || settle_timeout || !same(after, written(previous, word, data)) || same(after, previous))
      bench_error($sformatf("%s: uncut write of %08x to word %03x%s%s:%s", context_text, data, word,
                            error ? " ended with ERROR" : "", settle_timeout ? " did not settle" : "",
                            differences(previous, after)));
    else
      landed++;
  endtask

  // hresetn is low at two hclk edges from the one at which the request rises (cut 0, so it never rises)
  // or from the first (cut 1) or second (cut 2) edge after it
  task automatic cut_write(int phase, int draw, int index, int cut);
    string name;
    logic [9:0] word;
    logic [31:0] data;
    logic [31:0] old;
    bank_t previous;
    bank_t after;
    bank_t expected;
    string context_text;
    real lead;
    int wrong_count;
    bit other;

    // the request rises at the fourth hclk edge after the one that clk starts from
    lead = phase;
    while (lead < 4.0 * HCLK_PS)
      lead += CLK_PS;
    target(index, name, word, data, old);
    context_text = $sformatf("clk %0.1f ps after the request's hclk edge, draw %0d, cut %0d, %s = %03x",
                             lead - 4.0 * HCLK_PS, draw, cut, name, data);
    core_reset();
    uncut_write(word, data, context_text);
    uncut_write(word, old, context_text);
    previous = snapshot();
    expected = written(previous, word, data);

    restart_clock(phase);
    address_phase(word, 1);
    data_phase(data);
    if (cut > 0) begin
      @(negedge hclk);
      if (access_request !== 1'b1)
        bench_error($sformatf("%s: the request did not rise at the second hclk edge of the transfer", context_text));
      repeat (cut - 1) @(negedge hclk);
    end
    hresetn = 0;
    hsel = 0;
    repeat (2) @(negedge hclk);
    hresetn = 1;
    settle();
    after = snapshot();

    trials[index]++;
    cut_trials[cut]++;
    if (same(after, expected))
      cut_took_effect[cut]++;
    else if (same(after, previous))
      cut_unchanged[cut]++;
    if (settle_timeout)
      bench_error($sformatf("%s: the cut write did not settle", context_text));
    if (same(after, expected)) begin
      took_effect[index]++;
    end else if (!same(after, previous)) begin
      judge(previous, after, expected, wrong_count, other);
      wrong[index] += wrong_count;
      wrong_trials[index]++;
      elsewhere[index] += other;
      if (shown[index] < SHOWN) begin
        shown[index]++;
        $display("WRONG %s (word %03x):%s", context_text, word, differences(previous, after));
      end
    end
  endtask

  initial begin
    int total_trials;
    int total_wrong;
    int total_wrong_trials;
    int total_took_effect;
    int total_elsewhere;

    total_trials = 0;
    total_elsewhere = 0;
    total_wrong = 0;
    total_wrong_trials = 0;
    total_took_effect = 0;
    for (int i = 0; i < BITS; i++)
      bit_delay[i] = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;

    for (int index = 0; index < TARGETS; index++) begin
      string name;
      logic [9:0] word;
      logic [31:0] data;
      logic [31:0] old;

      for (int draw = 0; draw < DRAWS; draw++) begin
        draw_delays(draw);
        for (int step = 0; step < PHASES; step++)
          for (int cut = 0; cut < CUT_EDGES; cut++)
            cut_write(step * PHASE_STEP_PS, draw, index, cut);
      end

      target(index, name, word, data, old);
      $display("cut_write %s = %03x over %03x: %0d trials, %0d wrong registers in %0d trials, %0d of them elsewhere, %0d took effect",
               name, data, old, trials[index], wrong[index], wrong_trials[index], elsewhere[index], took_effect[index]);
      total_trials += trials[index];
      total_wrong += wrong[index];
      total_wrong_trials += wrong_trials[index];
      total_took_effect += took_effect[index];
      total_elsewhere += elsewhere[index];
    end

    for (int cut = 0; cut < CUT_EDGES; cut++)
      $display("cut_write cut %0d: %0d trials, %0d took effect, %0d left every register unchanged", cut, cut_trials[cut],
               cut_took_effect[cut], cut_unchanged[cut]);
    $display("cut_write: %0d trials of %0d, %0d wrong registers in %0d trials, %0d of them elsewhere, %0d took effect, %0d uncut writes landed, %0d bench errors",
             total_trials, PHASES * DRAWS * TARGETS * CUT_EDGES, total_wrong, total_wrong_trials, total_elsewhere, total_took_effect,
             landed, bench_errors);
    if (total_trials != PHASES * DRAWS * TARGETS * CUT_EDGES)
      $error("cut_write: %0d trials run where the sweep has %0d", total_trials, PHASES * DRAWS * TARGETS * CUT_EDGES);
    if (total_wrong > 0)
      $error("cut_write: %0d wrong registers", total_wrong);
    if (bench_errors > 0)
      $error("cut_write: %0d bench errors", bench_errors);
    $finish;
  end

endmodule

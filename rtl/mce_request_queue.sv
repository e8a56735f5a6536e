module mce_request_queue #(
  parameter int CMD_DEPTH = 4,
  parameter int READ_WORDS = 64,
  parameter int READ_LINES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [255:0] fab_req_data,
  input  logic [25:0]  fab_req_addr,
  input  logic         fab_req_write,
  input  logic [7:0]   fab_req_id,

  input  logic         cfg_compress,
  input  logic [8:0]   cfg_meta_base,
  input  logic         cfg_flush,
  output logic         sts_flush_done,
  output logic         sts_read_line,
  output logic         sts_write_line,
  output logic         sts_raw_line,
  output logic         sts_meta_miss,
  output logic         busy,

  output logic         enc_in_valid,
  input  logic         enc_in_ready,
  output logic [255:0] enc_in_data,
  input  logic         enc_size_valid,
  output logic         enc_size_ready,
  input  logic [2:0]   enc_size_bursts,
  input  logic         enc_line_done,

  output logic         bypass_valid,
  input  logic         bypass_ready,
  output logic [255:0] bypass_data,

  output logic         way0_req,
  output logic         way0_we,
  output logic [7:0]   way0_addr,
  output logic [63:0]  way0_wdata,
  input  logic [63:0]  way0_rdata,
  output logic         way1_req,
  output logic         way1_we,
  output logic [7:0]   way1_addr,
  output logic [63:0]  way1_wdata,
  input  logic [63:0]  way1_rdata,
  output logic         tag_req,
  output logic         tag_we,
  output logic [7:0]   tag_addr,
  output logic [63:0]  tag_wdata,
  input  logic [63:0]  tag_rdata,

  output logic         cmd_valid,
  output logic [1:0]   cmd_kind,
  output logic [27:0]  cmd_addr,
  output logic [2:0]   cmd_bursts,
  output logic [7:0]   cmd_id,
  output logic [1:0]   cmd_select,
  output logic [63:0]  cmd_word,
  input  logic         cmd_pop,
  input  logic         read_release,
  input  logic [2:0]   read_release_words,
  input  logic         line_done,
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  output logic         fill_ready,
  input  logic         link_idle
);

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_FILL = 2'd2;
  localparam logic [1:0] CMD_WRITEBACK = 2'd3;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_BYPASS_READ = 3'd2;
  localparam logic [2:0] OP_BYPASS_WRITE = 3'd3;
  localparam logic [2:0] OP_PREFETCH = 3'd4;
  localparam logic [2:0] OP_FLUSH = 3'd5;

  localparam logic [2:0] FLUSH_IDLE = 3'd0;
  localparam logic [2:0] FLUSH_WAIT = 3'd1;
  localparam logic [2:0] FLUSH_RUN = 3'd2;
  localparam logic [2:0] FLUSH_DRAIN = 3'd3;
  localparam logic [2:0] FLUSH_DONE = 3'd4;

  localparam int QUEUE = 8;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [25:0] addr;
    logic [7:0]  id;
    logic [1:0]  code;
  } op_t;

  // tag array word
  typedef struct packed {
    logic        lru;
    logic        dirty1;
    logic        valid1;
    logic [12:0] tag1;
    logic        dirty0;
    logic        valid0;
    logic [12:0] tag0;
  } tag_word_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  set;
    logic        tag_we;
    tag_word_t   tag;
    logic [1:0]  way_we;
    logic [63:0] word;
  } write_t;

  // reset and tag clear

  logic [8:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // input buffer, two entries behind a registered ready

  logic [255:0] in_data [2];
  logic [25:0]  in_addr [2];
  logic         in_write [2];
  logic [7:0]   in_id [2];
  logic         in_rd_ptr;
  logic         in_wr_ptr;
  logic [1:0]   in_count;
  logic         in_push;
  logic         in_pop;
  logic [1:0]   in_count_next;
  logic [2:0]   flush_state;
  logic [1:0]   port_beat;
  logic [1:0]   port_beat_next;
  logic         flush_block;

  assign in_push = fab_req_valid && fab_req_ready;
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
  assign port_beat_next = port_beat + {1'b0, in_push && fab_req_write};

  // a flush closes the port between requests, never inside a write
  assign flush_block = (cfg_flush || flush_state != FLUSH_IDLE) && port_beat_next == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_rd_ptr <= 1'b0;
      in_wr_ptr <= 1'b0;
      in_count <= '0;
      port_beat <= '0;
      fab_req_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      port_beat <= port_beat_next;
      if (in_push) begin
        in_wr_ptr <= !in_wr_ptr;
      end
      if (in_pop) begin
        in_rd_ptr <= !in_rd_ptr;
      end
      fab_req_ready <= in_count_next <= 2'd1 && clear_count >= 9'd255 && !flush_block;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_data[in_wr_ptr] <= fab_req_data;
      in_addr[in_wr_ptr] <= fab_req_addr;
      in_write[in_wr_ptr] <= fab_req_write;
      in_id[in_wr_ptr] <= fab_req_id;
    end
  end

  logic         head_valid;
  logic [255:0] head_data;
  logic [25:0]  head_addr;
  logic         head_write;
  logic [7:0]   head_id;
  logic         head_bypass;

  assign head_valid = in_count != 2'd0;
  assign head_data = in_data[in_rd_ptr];
  assign head_addr = in_addr[in_rd_ptr];
  assign head_write = in_write[in_rd_ptr];
  assign head_id = in_id[in_rd_ptr];
  assign head_bypass = !cfg_compress || head_addr[25:17] == cfg_meta_base;

  // read and write queues
  //   head: oldest not yet committed in D, issue: next to enter the pipeline, tail: next free

  logic [25:0]       rq_addr [QUEUE];
  logic [7:0]        rq_id [QUEUE];
  logic              rq_bypass [QUEUE];
  logic [4:0]        rq_seq [QUEUE];
  logic [QUEUE-1:0]  rq_wait [QUEUE];
  logic [3:0]        rq_head;
  logic [3:0]        rq_issue;
  logic [3:0]        rq_tail;

  logic [25:0]       wq_addr [QUEUE];
  logic              wq_bypass [QUEUE];
  logic [4:0]        wq_seq [QUEUE];
  logic              wq_sized [QUEUE];
  logic [1:0]        wq_code [QUEUE];
  logic [QUEUE-1:0]  wq_wait [QUEUE];
  logic [3:0]        wq_head;
  logic [3:0]        wq_issue;
  logic [3:0]        wq_tail;

  logic [2:0]        size_slot [QUEUE];
  logic [3:0]        size_head;
  logic [3:0]        size_tail;

  logic [QUEUE-1:0]  rq_live;
  logic [QUEUE-1:0]  rq_unissued;
  logic [QUEUE-1:0]  wq_live;
  logic [QUEUE-1:0]  wq_unissued;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      rq_live[j] = 3'(j - int'(rq_head[2:0])) < 3'(rq_tail - rq_head) || (rq_tail - rq_head) == 4'd8;
      rq_unissued[j] = 3'(j - int'(rq_issue[2:0])) < 3'(rq_tail - rq_issue) || (rq_tail - rq_issue) == 4'd8;
      wq_live[j] = 3'(j - int'(wq_head[2:0])) < 3'(wq_tail - wq_head) || (wq_tail - wq_head) == 4'd8;
      wq_unissued[j] = 3'(j - int'(wq_issue[2:0])) < 3'(wq_tail - wq_issue) || (wq_tail - wq_issue) == 4'd8;
    end
  end

  logic       rq_full;
  logic       wq_full;
  logic [4:0] seq;
  logic [1:0] beat;
  logic       beat_bypass;
  logic [3:0] encoder_lines;
  logic       encoder_empty;
  logic       take_read;
  logic       take_beat;
  logic       take_first;

  assign rq_full = (rq_tail - rq_head) == 4'd8;
  assign wq_full = (wq_tail - wq_head) == 4'd8;
  assign encoder_empty = encoder_lines == 4'd0;

  // a bypass line goes to write staging only once the encoder has emptied, to keep staging in request order
  always_comb begin
    take_read = head_valid && !head_write && !rq_full;
    enc_in_valid = 1'b0;
    bypass_valid = 1'b0;
    if (head_valid && head_write) begin
      if (beat == 2'd0) begin
        enc_in_valid = !wq_full && !head_bypass;
        bypass_valid = !wq_full && head_bypass && encoder_empty;
      end else begin
        enc_in_valid = !beat_bypass;
        bypass_valid = beat_bypass;
      end
    end
    take_beat = (enc_in_valid && enc_in_ready) || (bypass_valid && bypass_ready);
    take_first = take_beat && beat == 2'd0;
    in_pop = take_read || take_beat;
  end

  assign enc_in_data = head_data;
  assign bypass_data = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
      beat <= '0;
      beat_bypass <= 1'b0;
      encoder_lines <= '0;
    end else begin
      if (take_read || take_first) begin
        seq <= seq + 5'd1;
      end
      if (take_beat) begin
        beat <= beat + 2'd1;
      end
      if (take_first) begin
        beat_bypass <= head_bypass;
      end
      encoder_lines <= encoder_lines + {3'd0, take_first && !head_bypass} - {3'd0, enc_line_done};
    end
  end

  // pipeline stages, and D's results used by the queues
  op_t        stage_p;
  op_t        stage_r;
  op_t        stage_c;
  op_t        stage_d;
  logic       commit;
  logic       replay;
  logic       fill_hole;

  logic       commit_read;
  logic       commit_write;

  assign commit_read = commit && (stage_d.kind == OP_READ || stage_d.kind == OP_BYPASS_READ);
  assign commit_write = commit && (stage_d.kind == OP_WRITE || stage_d.kind == OP_BYPASS_WRITE);

  // issue choice
  logic       issue_fire;
  op_t        issue_op;
  logic       issue_reads_macros;
  logic       issue_from_read;
  logic       issue_from_write;
  logic       issue_prefetch;
  logic       issue_flush;

  // sizes from the encoder, in line order
  assign enc_size_ready = size_head != size_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_head <= '0;
      size_tail <= '0;
    end else begin
      if (take_first && !head_bypass) begin
        size_tail <= size_tail + 4'd1;
      end
      if (enc_size_valid && enc_size_ready) begin
        size_head <= size_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first && !head_bypass) begin
      size_slot[size_tail[2:0]] <= wq_tail[2:0];
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_head <= '0;
      rq_issue <= '0;
      rq_tail <= '0;
      wq_head <= '0;
      wq_issue <= '0;
      wq_tail <= '0;
    end else begin
      if (take_read) begin
        rq_tail <= rq_tail + 4'd1;
      end
      if (take_first) begin
        wq_tail <= wq_tail + 4'd1;
      end
      if (commit_read) begin
        rq_head <= rq_head + 4'd1;
      end
      if (commit_write) begin
        wq_head <= wq_head + 4'd1;
      end
      if (replay) begin
        rq_issue <= rq_head;
        wq_issue <= wq_head;
      end else begin
        if (issue_fire && issue_from_read) begin
          rq_issue <= rq_issue + 4'd1;
        end
        if (issue_fire && issue_from_write) begin
          wq_issue <= wq_issue + 4'd1;
        end
      end
    end
  end

  // entries, with the older entries of the same line that each must wait for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < QUEUE; j++) begin
        rq_wait[j] <= '0;
        wq_wait[j] <= '0;
        wq_sized[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < QUEUE; j++) begin
        if (commit_write) begin
          rq_wait[j][wq_head[2:0]] <= 1'b0;
        end
        if (commit_read) begin
          wq_wait[j][rq_head[2:0]] <= 1'b0;
        end
      end
      if (take_read) begin
        for (int k = 0; k < QUEUE; k++) begin
          rq_wait[rq_tail[2:0]][k] <= wq_live[k] && wq_addr[k] == head_addr && !(commit_write && wq_head[2:0] == 3'(k));
        end
      end
      if (take_first) begin
        for (int k = 0; k < QUEUE; k++) begin
          wq_wait[wq_tail[2:0]][k] <= rq_live[k] && rq_addr[k] == head_addr && !(commit_read && rq_head[2:0] == 3'(k));
        end
        wq_sized[wq_tail[2:0]] <= head_bypass;
      end
      if (enc_size_valid && enc_size_ready) begin
        wq_sized[size_slot[size_head[2:0]]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      rq_addr[rq_tail[2:0]] <= head_addr;
      rq_id[rq_tail[2:0]] <= head_id;
      rq_bypass[rq_tail[2:0]] <= head_bypass;
      rq_seq[rq_tail[2:0]] <= seq;
    end
    if (take_first) begin
      wq_addr[wq_tail[2:0]] <= head_addr;
      wq_bypass[wq_tail[2:0]] <= head_bypass;
      wq_seq[wq_tail[2:0]] <= seq;
      wq_code[wq_tail[2:0]] <= 2'd3;
    end
    if (enc_size_valid && enc_size_ready) begin
      wq_code[size_slot[size_head[2:0]]] <= 2'(enc_size_bursts - 3'd1);
    end
  end

  // write port register, history of recent writes, fill slots, prefetch

  write_t      write_q;
  write_t      history [4];
  logic [7:0]  slot_set [2];
  logic        slot_way [2];
  logic [1:0]  slot_count;
  logic        prefetch_valid;
  logic        prefetch_issued;
  logic [20:0] prefetch_group;
  logic        touched_valid [2];
  logic [20:0] touched_group [2];
  logic        touched_next;
  logic [8:0]  flush_issue_set;
  logic [8:0]  flush_commit_set;

  // a read waits for older writes of its line, and a write for older reads of its line, until they enter the pipeline
  logic        read_ready;
  logic        write_ready;
  logic [2:0]  rq_at;
  logic [2:0]  wq_at;
  logic [4:0]  seq_diff;
  logic        write_older;

  assign rq_at = rq_issue[2:0];
  assign wq_at = wq_issue[2:0];
  // a read enters only with a line slot for it, so that D rarely sends it round again
  logic [2:0]  reads_in_pipe;
  logic [5:0]  lines_used;
  logic        line_slot;

  assign line_slot = {3'd0, reads_in_pipe} + lines_used < 6'(READ_LINES);
  assign read_ready = rq_issue != rq_tail && (rq_wait[rq_at] & wq_unissued) == '0 && line_slot;
  assign write_ready = wq_issue != wq_tail && wq_sized[wq_at] && (wq_wait[wq_at] & rq_unissued) == '0;
  assign seq_diff = rq_seq[rq_at] - wq_seq[wq_at];
  assign write_older = !seq_diff[4] && seq_diff != 5'd0;

  always_comb begin
    issue_op = '0;
    issue_from_read = 1'b0;
    issue_from_write = 1'b0;
    issue_prefetch = 1'b0;
    issue_flush = 1'b0;
    if (flush_state == FLUSH_RUN) begin
      issue_flush = !flush_issue_set[8];
      issue_op.kind = OP_FLUSH;
      issue_op.addr = {13'd0, flush_issue_set[7:0], 5'd0};
    end else if (prefetch_valid && !prefetch_issued) begin
      issue_prefetch = 1'b1;
      issue_op.kind = OP_PREFETCH;
      issue_op.addr = {prefetch_group, 5'd0};
    end else if (read_ready && (!write_ready || !write_older)) begin
      issue_from_read = 1'b1;
      issue_op.kind = rq_bypass[rq_at] ? OP_BYPASS_READ : OP_READ;
      issue_op.addr = rq_addr[rq_at];
      issue_op.id = rq_id[rq_at];
    end else if (write_ready) begin
      issue_from_write = 1'b1;
      issue_op.kind = wq_bypass[wq_at] ? OP_BYPASS_WRITE : OP_WRITE;
      issue_op.addr = wq_addr[wq_at];
      issue_op.code = wq_code[wq_at];
    end
    issue_fire = !clearing && !write_q.valid && !fill_hole && (issue_flush || issue_prefetch || issue_from_read || issue_from_write);
    issue_op.valid = issue_fire;
    issue_reads_macros = issue_fire && issue_op.kind != OP_BYPASS_READ && issue_op.kind != OP_BYPASS_WRITE;
  end

  // a waiting way word leaves a hole in a full pipeline so that D is empty for it
  assign fill_hole = fill_valid && stage_p.valid && stage_r.valid && stage_c.valid && stage_d.valid;

  // macro ports: the tag clear, then the write register, then the issued read
  always_comb begin
    tag_req = clearing || (write_q.valid && write_q.tag_we) || issue_reads_macros;
    tag_we = clearing || write_q.valid;
    tag_addr = clearing ? clear_count[7:0] : write_q.valid ? write_q.set : issue_op.addr[12:5];
    tag_wdata = clearing ? 64'd0 : {33'd0, write_q.tag};
    way0_req = (write_q.valid && write_q.way_we[0]) || issue_reads_macros;
    way0_we = write_q.valid;
    way0_addr = write_q.valid ? write_q.set : issue_op.addr[12:5];
    way0_wdata = write_q.word;
    way1_req = (write_q.valid && write_q.way_we[1]) || issue_reads_macros;
    way1_we = write_q.valid;
    way1_addr = write_q.valid ? write_q.set : issue_op.addr[12:5];
    way1_wdata = write_q.word;
  end

  // stages: P at the macro pins, R while the macro reads, C with the capture registers, D deciding
  tag_word_t   d_tag;
  logic [63:0] d_way0;
  logic [63:0] d_way1;

  // forward the newest history entry of the set over the captured words
  tag_word_t   c_tag;
  logic [63:0] c_way0;
  logic [63:0] c_way1;

  always_comb begin
    c_tag = tag_rdata[30:0];
    c_way0 = way0_rdata;
    c_way1 = way1_rdata;
    for (int h = 3; h >= 0; h--) begin
      if (history[h].valid && history[h].set == stage_c.addr[12:5]) begin
        if (history[h].tag_we) begin
          c_tag = history[h].tag;
        end
        if (history[h].way_we[0]) begin
          c_way0 = history[h].word;
        end
        if (history[h].way_we[1]) begin
          c_way1 = history[h].word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || replay) begin
      stage_p <= '0;
      stage_r <= '0;
      stage_c <= '0;
      stage_d <= '0;
    end else begin
      stage_p <= issue_op;
      stage_r <= stage_p;
      stage_c <= stage_r;
      stage_d <= stage_c;
    end
  end

  // tag compares, line codes and merged words of both ways, ready for D
  logic        c_hit0;
  logic        c_hit1;
  logic [1:0]  c_code0;
  logic [1:0]  c_code1;
  logic [63:0] c_merged0;
  logic [63:0] c_merged1;
  logic        d_hit0;
  logic        d_hit1;
  logic [1:0]  d_code0;
  logic [1:0]  d_code1;
  logic [63:0] d_merged0;
  logic [63:0] d_merged1;
  logic [20:0] d_next_group;

  always_comb begin
    c_hit0 = c_tag.valid0 && c_tag.tag0 == stage_c.addr[25:13];
    c_hit1 = c_tag.valid1 && c_tag.tag1 == stage_c.addr[25:13];
    c_code0 = c_way0[2*stage_c.addr[4:0] +: 2];
    c_code1 = c_way1[2*stage_c.addr[4:0] +: 2];
    c_merged0 = c_way0;
    c_merged1 = c_way1;
    for (int n = 0; n < 32; n++) begin
      if (stage_c.addr[4:0] == 5'(n)) begin
        c_merged0[2*n +: 2] = stage_c.code;
        c_merged1[2*n +: 2] = stage_c.code;
      end
    end
  end

  always_ff @(posedge clk) begin
    d_tag <= c_tag;
    d_way0 <= c_way0;
    d_way1 <= c_way1;
    d_hit0 <= c_hit0;
    d_hit1 <= c_hit1;
    d_code0 <= c_code0;
    d_code1 <= c_code1;
    d_merged0 <= c_merged0;
    d_merged1 <= c_merged1;
    d_next_group <= stage_c.addr[25:5] + 21'd1;
  end

  // D: fix up from the write made in the cycle before, then decide

  logic [7:0]  d_set;
  logic [12:0] d_tagbits;
  logic [20:0] d_group;
  logic [4:0]  d_line;
  logic        fix_tag;
  logic        fix_way0;
  logic        fix_way1;
  tag_word_t   tw;
  logic [63:0] ww0;
  logic [63:0] ww1;
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        hit_way;
  logic [1:0]  line_code;
  logic [63:0] merged_word;
  logic        pending0;
  logic        pending1;
  logic        hit_pending;
  logic        victim;
  logic        victim_valid;
  logic        victim_dirty;
  logic        victim_pending;
  logic [12:0] victim_tag;
  logic [63:0] victim_word;
  logic        touched_hit0;
  logic        touched_hit1;

  assign d_set = stage_d.addr[12:5];
  assign d_tagbits = stage_d.addr[25:13];
  assign d_group = stage_d.addr[25:5];
  assign d_line = stage_d.addr[4:0];

  assign fix_tag = write_q.valid && write_q.tag_we && write_q.set == d_set;
  assign fix_way0 = write_q.valid && write_q.way_we[0] && write_q.set == d_set;
  assign fix_way1 = write_q.valid && write_q.way_we[1] && write_q.set == d_set;
  assign tw = fix_tag ? write_q.tag : d_tag;
  assign ww0 = fix_way0 ? write_q.word : d_way0;
  assign ww1 = fix_way1 ? write_q.word : d_way1;

  // the same results from the write register, formed beside the set compare
  logic        w_hit0;
  logic        w_hit1;
  logic [1:0]  w_code;
  logic [63:0] w_merged;
  logic [1:0]  code0;
  logic [1:0]  code1;
  logic [63:0] merged0;
  logic [63:0] merged1;

  always_comb begin
    w_hit0 = write_q.tag.valid0 && write_q.tag.tag0 == d_tagbits;
    w_hit1 = write_q.tag.valid1 && write_q.tag.tag1 == d_tagbits;
    w_code = write_q.word[2*d_line +: 2];
    w_merged = write_q.word;
    for (int n = 0; n < 32; n++) begin
      if (d_line == 5'(n)) begin
        w_merged[2*n +: 2] = stage_d.code;
      end
    end
  end

  assign hit0 = fix_tag ? w_hit0 : d_hit0;
  assign hit1 = fix_tag ? w_hit1 : d_hit1;
  assign code0 = fix_way0 ? w_code : d_code0;
  assign code1 = fix_way1 ? w_code : d_code1;
  assign merged0 = fix_way0 ? w_merged : d_merged0;
  assign merged1 = fix_way1 ? w_merged : d_merged1;
  assign hit = hit0 || hit1;
  assign hit_way = hit1;
  assign line_code = hit1 ? code1 : code0;
  assign merged_word = hit1 ? merged1 : merged0;

  assign pending0 = (slot_count != 2'd0 && slot_set[0] == d_set && !slot_way[0]) || (slot_count == 2'd2 && slot_set[1] == d_set && !slot_way[1]);
  assign pending1 = (slot_count != 2'd0 && slot_set[0] == d_set && slot_way[0]) || (slot_count == 2'd2 && slot_set[1] == d_set && slot_way[1]);
  assign hit_pending = hit_way ? pending1 : pending0;

  assign victim = tw.lru;
  assign victim_valid = victim ? tw.valid1 : tw.valid0;
  assign victim_dirty = victim ? tw.dirty1 : tw.dirty0;
  assign victim_pending = victim ? pending1 : pending0;
  assign victim_tag = victim ? tw.tag1 : tw.tag0;
  assign victim_word = victim ? ww1 : ww0;

  assign touched_hit0 = touched_valid[0] && touched_group[0] == d_group;
  assign touched_hit1 = touched_valid[1] && touched_group[1] == d_group;

  // resources, counted here so that D sees them exactly
  logic [2:0]  cmd_used;
  logic [6:0]  words_used;
  logic        cmd_room;
  logic        line_room;
  logic [2:0]  read_need;
  logic        words_room;

  assign cmd_room = cmd_used < 3'(CMD_DEPTH);
  assign line_room = lines_used < 6'(READ_LINES);
  logic [6:0]  words_free;
  logic [4:1]  words_free_at_least;

  assign read_need = (stage_d.kind == OP_BYPASS_READ) ? 3'd4 : {1'b0, line_code} + 3'd1;
  assign words_free = 7'(READ_WORDS) - words_used;
  assign words_free_at_least = {words_free >= 7'd4, words_free >= 7'd3, words_free >= 7'd2, words_free >= 7'd1};
  assign words_room = words_free_at_least[read_need];

  // region address of a group's way word
  function automatic logic [27:0] region_burst(input logic [8:0] base, input logic [20:2] group);
    return {base, group[20:4], group[3:2]};
  endfunction

  write_t      next_write;
  logic        cmd_push;
  logic [1:0]  next_cmd_kind;
  logic [27:0] next_cmd_addr;
  logic [2:0]  next_cmd_bursts;
  logic [1:0]  next_cmd_select;
  logic [63:0] next_cmd_word;
  logic        slot_alloc;
  logic        prefetch_trigger;
  logic        touched_insert;
  logic        touched_clear0;
  logic        touched_clear1;
  logic        miss_event;
  logic        fill_write;
  tag_word_t   new_tag;

  always_comb begin
    commit = 1'b0;
    replay = 1'b0;
    next_write = '0;
    next_write.set = d_set;
    cmd_push = 1'b0;
    next_cmd_kind = CMD_READ;
    next_cmd_addr = {stage_d.addr, 2'd0};
    next_cmd_bursts = 3'd4;
    next_cmd_select = stage_d.addr[1:0];
    next_cmd_word = victim_word;
    slot_alloc = 1'b0;
    prefetch_trigger = 1'b0;
    touched_insert = 1'b0;
    touched_clear0 = 1'b0;
    touched_clear1 = 1'b0;
    miss_event = 1'b0;
    new_tag = tw;

    if (stage_d.valid) begin
      case (stage_d.kind)
        OP_BYPASS_READ: begin
          if (cmd_room && line_room && words_room) begin
            commit = 1'b1;
            cmd_push = 1'b1;
          end else begin
            replay = 1'b1;
          end
        end
        OP_BYPASS_WRITE: begin
          if (cmd_room) begin
            commit = 1'b1;
            cmd_push = 1'b1;
            next_cmd_kind = CMD_WRITE;
          end else begin
            replay = 1'b1;
          end
        end
        OP_FLUSH: begin
          // one dirty way a pass, then invalidate the set
          if (!cmd_room) begin
            replay = 1'b1;
          end else if (tw.valid0 && tw.dirty0) begin
            replay = 1'b1;
            cmd_push = 1'b1;
            next_cmd_kind = CMD_WRITEBACK;
            next_cmd_addr = region_burst(cfg_meta_base, {tw.tag0, d_set[7:2]});
            next_cmd_select = d_set[1:0];
            next_cmd_word = ww0;
            new_tag.dirty0 = 1'b0;
            next_write.valid = 1'b1;
            next_write.tag_we = 1'b1;
          end else if (tw.valid1 && tw.dirty1) begin
            replay = 1'b1;
            cmd_push = 1'b1;
            next_cmd_kind = CMD_WRITEBACK;
            next_cmd_addr = region_burst(cfg_meta_base, {tw.tag1, d_set[7:2]});
            next_cmd_select = d_set[1:0];
            next_cmd_word = ww1;
            new_tag.dirty1 = 1'b0;
            next_write.valid = 1'b1;
            next_write.tag_we = 1'b1;
          end else begin
            commit = 1'b1;
            new_tag = '0;
            next_write.valid = 1'b1;
            next_write.tag_we = 1'b1;
          end
        end
        default: begin
          if (hit && hit_pending) begin
            if (stage_d.kind == OP_PREFETCH) begin
              commit = 1'b1;
            end else begin
              replay = 1'b1;
            end
          end else if (hit) begin
            case (stage_d.kind)
              OP_READ: begin
                if (cmd_room && line_room && words_room) begin
                  commit = 1'b1;
                  cmd_push = 1'b1;
                  next_cmd_bursts = read_need;
                  // a hit to the most recently used way writes nothing
                  if (tw.lru == hit_way) begin
                    new_tag.lru = !hit_way;
                    next_write.valid = 1'b1;
                    next_write.tag_we = 1'b1;
                  end
                  if (touched_hit0 || touched_hit1) begin
                    prefetch_trigger = 1'b1;
                    touched_clear0 = touched_hit0;
                    touched_clear1 = touched_hit1;
                  end
                end else begin
                  replay = 1'b1;
                end
              end
              OP_WRITE: begin
                if (cmd_room) begin
                  commit = 1'b1;
                  cmd_push = 1'b1;
                  next_cmd_kind = CMD_WRITE;
                  next_cmd_bursts = {1'b0, stage_d.code} + 3'd1;
                  if (hit_way) begin
                    new_tag.dirty1 = 1'b1;
                  end else begin
                    new_tag.dirty0 = 1'b1;
                  end
                  new_tag.lru = !hit_way;
                  next_write.valid = 1'b1;
                  next_write.tag_we = 1'b1;
                  next_write.way_we = hit_way ? 2'b10 : 2'b01;
                  next_write.word = merged_word;
                end else begin
                  replay = 1'b1;
                end
              end
              default: begin
                commit = 1'b1;
              end
            endcase
          end else if (slot_count == 2'd2 || victim_pending || !cmd_room) begin
            // no fill slot or victim free: a prefetch is dropped, a request waits
            if (stage_d.kind == OP_PREFETCH && cmd_room) begin
              commit = 1'b1;
            end else begin
              replay = 1'b1;
            end
          end else if (victim_valid && victim_dirty) begin
            // write the dirty victim back and free it, then look up again
            replay = 1'b1;
            cmd_push = 1'b1;
            next_cmd_kind = CMD_WRITEBACK;
            next_cmd_addr = region_burst(cfg_meta_base, {victim_tag, d_set[7:2]});
            next_cmd_select = d_set[1:0];
            if (victim) begin
              new_tag.valid1 = 1'b0;
              new_tag.dirty1 = 1'b0;
            end else begin
              new_tag.valid0 = 1'b0;
              new_tag.dirty0 = 1'b0;
            end
            next_write.valid = 1'b1;
            next_write.tag_we = 1'b1;
          end else begin
            // fill the victim way; the request looks up again and waits for the fill
            cmd_push = 1'b1;
            next_cmd_kind = CMD_FILL;
            next_cmd_addr = region_burst(cfg_meta_base, d_group[20:2]);
            next_cmd_select = d_group[1:0];
            slot_alloc = 1'b1;
            if (victim) begin
              new_tag.tag1 = d_tagbits;
              new_tag.valid1 = 1'b1;
              new_tag.dirty1 = 1'b0;
            end else begin
              new_tag.tag0 = d_tagbits;
              new_tag.valid0 = 1'b1;
              new_tag.dirty0 = 1'b0;
            end
            new_tag.lru = !victim;
            next_write.valid = 1'b1;
            next_write.tag_we = 1'b1;
            if (stage_d.kind == OP_PREFETCH) begin
              commit = 1'b1;
              touched_insert = 1'b1;
            end else begin
              replay = 1'b1;
              miss_event = 1'b1;
              prefetch_trigger = stage_d.kind == OP_READ;
            end
          end
        end
      endcase
    end
    next_write.tag = new_tag;

    // a returned way word takes the write port in a cycle without a request in D
    fill_write = fill_valid && slot_count != 2'd0 && !stage_d.valid;
    if (fill_write) begin
      next_write.valid = 1'b1;
      next_write.set = slot_set[0];
      next_write.tag_we = 1'b0;
      next_write.way_we = slot_way[0] ? 2'b10 : 2'b01;
      next_write.word = fill_data;
    end
  end

  assign fill_ready = fill_write;

  // write register and history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      for (int h = 0; h < 4; h++) begin
        history[h] <= '0;
      end
    end else begin
      write_q <= next_write;
      if (next_write.valid) begin
        history[0] <= next_write;
        for (int h = 1; h < 4; h++) begin
          history[h] <= history[h-1];
        end
      end
    end
  end

  // fill slots, matched to returning fills by order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_set[0] <= '0;
      slot_set[1] <= '0;
      slot_way[0] <= 1'b0;
      slot_way[1] <= 1'b0;
    end else begin
      if (fill_write) begin
        slot_set[0] <= slot_set[1];
        slot_way[0] <= slot_way[1];
      end
      if (slot_alloc) begin
        if (slot_count == 2'd0 || (slot_count == 2'd1 && fill_write)) begin
          slot_set[0] <= d_set;
          slot_way[0] <= victim;
        end else begin
          slot_set[1] <= d_set;
          slot_way[1] <= victim;
        end
      end
      slot_count <= slot_count + {1'b0, slot_alloc} - {1'b0, fill_write};
    end
  end

  // next-group prefetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_issued <= 1'b0;
      prefetch_group <= '0;
      touched_valid[0] <= 1'b0;
      touched_valid[1] <= 1'b0;
      touched_group[0] <= '0;
      touched_group[1] <= '0;
      touched_next <= 1'b0;
    end else begin
      if (commit && stage_d.kind == OP_PREFETCH) begin
        prefetch_valid <= 1'b0;
        prefetch_issued <= 1'b0;
      end else if (prefetch_trigger && !prefetch_valid) begin
        prefetch_valid <= 1'b1;
        prefetch_issued <= 1'b0;
        prefetch_group <= d_next_group;
      end else if (replay) begin
        prefetch_issued <= 1'b0;
      end else if (issue_fire && issue_prefetch) begin
        prefetch_issued <= 1'b1;
      end
      if (flush_state == FLUSH_RUN) begin
        touched_valid[0] <= 1'b0;
        touched_valid[1] <= 1'b0;
      end else begin
        if (touched_clear0) begin
          touched_valid[0] <= 1'b0;
        end
        if (touched_clear1) begin
          touched_valid[1] <= 1'b0;
        end
        if (touched_insert) begin
          touched_valid[touched_next] <= 1'b1;
          touched_group[touched_next] <= d_group;
          touched_next <= !touched_next;
        end
      end
    end
  end

  // commands to the controller link, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= cmd_push;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_kind <= next_cmd_kind;
      cmd_addr <= next_cmd_addr;
      cmd_bursts <= next_cmd_bursts;
      cmd_id <= stage_d.id;
      cmd_select <= next_cmd_select;
      cmd_word <= next_cmd_word;
    end
  end

  logic       read_commit;
  assign read_commit = commit_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_used <= '0;
      words_used <= '0;
      lines_used <= '0;
    end else begin
      cmd_used <= cmd_used + {2'd0, cmd_push} - {2'd0, cmd_pop};
      words_used <= words_used + (read_commit ? {4'd0, read_need} : 7'd0) - (read_release ? {4'd0, read_release_words} : 7'd0);
      lines_used <= lines_used + {5'd0, read_commit} - {5'd0, line_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || replay) begin
      reads_in_pipe <= '0;
    end else begin
      reads_in_pipe <= reads_in_pipe + {2'd0, issue_fire && issue_from_read} - {2'd0, read_commit};
    end
  end

  // flush
  logic pipeline_empty;
  logic drained;
  logic flush_busy;

  assign drained = cmd_used == 3'd0 && !cmd_valid && link_idle && !write_q.valid;
  assign flush_busy = flush_state == FLUSH_WAIT || flush_state == FLUSH_RUN || (flush_state == FLUSH_DRAIN && !drained);

  assign pipeline_empty = !stage_p.valid && !stage_r.valid && !stage_c.valid && !stage_d.valid && !write_q.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_issue_set <= '0;
      flush_commit_set <= '0;
      sts_flush_done <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (cfg_flush && !clearing) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (in_count == 2'd0 && port_beat == 2'd0 && rq_head == rq_tail && wq_head == wq_tail && pipeline_empty
              && slot_count == 2'd0 && !fill_valid && !prefetch_valid) begin
            flush_state <= FLUSH_RUN;
            flush_issue_set <= '0;
            flush_commit_set <= '0;
          end
        end
        FLUSH_RUN: begin
          if (commit && stage_d.kind == OP_FLUSH) begin
            flush_commit_set <= flush_commit_set + 9'd1;
          end
          if (replay) begin
            flush_issue_set <= flush_commit_set + {8'd0, commit && stage_d.kind == OP_FLUSH};
          end else if (issue_fire && issue_flush) begin
            flush_issue_set <= flush_issue_set + 9'd1;
          end
          if (flush_commit_set[8]) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (drained) begin
            flush_state <= FLUSH_DONE;
            sts_flush_done <= 1'b1;
          end
        end
        default: begin
          if (!cfg_flush) begin
            flush_state <= FLUSH_IDLE;
            sts_flush_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // event pulses and activity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_read_line <= 1'b0;
      sts_write_line <= 1'b0;
      sts_raw_line <= 1'b0;
      sts_meta_miss <= 1'b0;
      busy <= 1'b1;
    end else begin
      sts_read_line <= commit_read;
      sts_write_line <= commit_write;
      sts_raw_line <= commit_write && (stage_d.kind == OP_BYPASS_WRITE || stage_d.code == 2'd3);
      sts_meta_miss <= miss_event;
      busy <= in_count != 2'd0 || rq_head != rq_tail || wq_head != wq_tail || !pipeline_empty
              || slot_count != 2'd0 || prefetch_valid || cmd_used != 3'd0 || cmd_valid
              || words_used != 7'd0 || lines_used != 6'd0 || flush_busy || !link_idle || clearing;
    end
  end

endmodule

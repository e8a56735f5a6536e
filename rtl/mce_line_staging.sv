module mce_line_staging #(
  parameter int CMD_DEPTH = 4,
  parameter int READ_LINES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enc_out_valid,
  output logic         enc_out_ready,
  input  logic [255:0] enc_out_data,
  input  logic         enc_out_last,
  output logic         enc_line_done,

  input  logic         bypass_valid,
  output logic         bypass_ready,
  input  logic [255:0] bypass_data,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [27:0]  cmd_addr,
  input  logic [2:0]   cmd_bursts,
  input  logic [7:0]   cmd_id,
  input  logic [1:0]   cmd_select,
  input  logic [63:0]  cmd_word,
  output logic         cmd_pop,
  output logic         read_release,
  output logic [2:0]   read_release_words,
  output logic         line_done,
  output logic         fill_valid,
  output logic [63:0]  fill_data,
  input  logic         fill_ready,
  output logic         link_idle,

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

  output logic         dec_in_valid,
  input  logic         dec_in_ready,
  output logic [127:0] dec_in_data,
  output logic         dec_in_first,
  output logic [2:0]   dec_in_bursts,
  input  logic         dec_out_line_done,
  output logic [7:0]   fab_rsp_id,

  output logic         write_staging_req,
  output logic         write_staging_we,
  output logic [5:0]   write_staging_addr,
  output logic [255:0] write_staging_wdata,
  input  logic [255:0] write_staging_rdata,
  output logic         read_staging_req,
  output logic         read_staging_we,
  output logic [5:0]   read_staging_addr,
  output logic [255:0] read_staging_wdata,
  input  logic [255:0] read_staging_rdata
);

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_FILL = 2'd2;

  localparam int BEATS = 6;
  localparam int LINE_BITS = $clog2(READ_LINES);
  localparam int CMD_BITS = $clog2(CMD_DEPTH);

  typedef struct packed {
    logic [127:0] data;
    logic [27:0]  addr;
    logic         write;
    logic [15:0]  strb;
    logic         last;
  } beat_t;

  // command queue

  logic [1:0]          cq_kind [CMD_DEPTH];
  logic [27:0]         cq_addr [CMD_DEPTH];
  logic [2:0]          cq_bursts [CMD_DEPTH];
  logic [7:0]          cq_id [CMD_DEPTH];
  logic [1:0]          cq_select [CMD_DEPTH];
  logic [63:0]         cq_word [CMD_DEPTH];
  logic [CMD_BITS:0]   cq_head;
  logic [CMD_BITS:0]   cq_tail;
  logic                cq_empty;
  logic [CMD_BITS-1:0] cq_at;

  assign cq_empty = cq_head == cq_tail;
  assign cq_at = cq_head[CMD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cq_kind[cq_tail[CMD_BITS-1:0]] <= cmd_kind;
      cq_addr[cq_tail[CMD_BITS-1:0]] <= cmd_addr;
      cq_bursts[cq_tail[CMD_BITS-1:0]] <= cmd_bursts;
      cq_id[cq_tail[CMD_BITS-1:0]] <= cmd_id;
      cq_select[cq_tail[CMD_BITS-1:0]] <= cmd_select;
      cq_word[cq_tail[CMD_BITS-1:0]] <= cmd_word;
    end
  end

  // write staging ring, filled in line order by the encoder or by a raw bypass line

  logic [6:0] ws_fill;
  logic [6:0] ws_read;
  logic       ws_room;
  logic       ws_link_read;
  logic       ws_take;

  assign ws_room = (ws_fill - ws_read) != 7'd64;
  assign bypass_ready = ws_room && !ws_link_read;
  assign enc_out_ready = ws_room && !ws_link_read && !bypass_valid;
  assign ws_take = (bypass_valid && bypass_ready) || (enc_out_valid && enc_out_ready);
  assign enc_line_done = enc_out_valid && enc_out_ready && enc_out_last;

  always_comb begin
    write_staging_req = ws_take || ws_link_read;
    write_staging_we = !ws_link_read;
    write_staging_addr = ws_link_read ? ws_read[5:0] : ws_fill[5:0];
    write_staging_wdata = bypass_valid ? bypass_data : enc_out_data;
  end

  // request beats, a ring of six; pc_req_ready only moves its read pointer
  logic [127:0]     bq_data [BEATS];
  logic [27:0]      bq_addr [BEATS];
  logic [15:0]      bq_strb [BEATS];
  logic [BEATS-1:0] bq_write;
  logic [BEATS-1:0] bq_last;
  logic [2:0]       bq_count;
  logic [2:0]       bq_rd;
  logic [2:0]       bq_wr;
  logic             bq_pop;
  logic             bq_push;
  beat_t            bq_in;

  assign bq_pop = pc_req_valid && pc_req_ready;
  assign pc_req_valid = bq_count != 3'd0;
  assign pc_req_data = bq_data[bq_rd];
  assign pc_req_addr = bq_addr[bq_rd];
  assign pc_req_write = bq_write[bq_rd];
  assign pc_req_strb = bq_strb[bq_rd];
  assign pc_req_last = bq_last[bq_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bq_count <= '0;
      bq_rd <= '0;
      bq_wr <= '0;
    end else begin
      bq_count <= bq_count + {2'd0, bq_push} - {2'd0, bq_pop};
      if (bq_pop) begin
        bq_rd <= (bq_rd == 3'(BEATS - 1)) ? 3'd0 : bq_rd + 3'd1;
      end
      if (bq_push) begin
        bq_wr <= (bq_wr == 3'(BEATS - 1)) ? 3'd0 : bq_wr + 3'd1;
      end
    end
  end

  // write and last leave as control outputs, so they are reset with the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bq_write <= '0;
      bq_last <= '0;
    end else begin
      for (int b = 0; b < BEATS; b++) begin
        if (bq_push && bq_wr == 3'(b)) begin
          bq_write[b] <= bq_in.write;
          bq_last[b] <= bq_in.last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bq_push) begin
      bq_data[bq_wr] <= bq_in.data;
      bq_addr[bq_wr] <= bq_in.addr;
      bq_strb[bq_wr] <= bq_in.strb;
    end
  end

  // command to beats; write data comes from write staging three cycles after its read
  logic [2:0]  step;
  logic [2:0]  words_asked;
  logic        ask_q1;
  logic        ask_q2;
  logic        ask_q3;
  logic        high_next;
  logic [2:0]  ask_word_q1;
  logic [2:0]  ask_word_q2;
  logic [2:0]  ask_word_q3;
  logic [2:0]  high_word;
  logic        ask_last_q1;
  logic        ask_last_q2;
  logic        ask_last_q3;
  logic        high_last;
  logic [2:0]  head_bursts;
  logic [1:0]  head_kind;
  logic [27:0] head_addr;
  logic [1:0]  head_select;
  logic [63:0] head_word;
  logic [2:0]  reserved;
  logic        order_push;
  logic        order_fill;
  logic        desc_push;

  assign head_bursts = cq_bursts[cq_at];
  assign head_kind = cq_kind[cq_at];
  assign head_addr = cq_addr[cq_at];
  assign head_select = cq_select[cq_at];
  assign head_word = cq_word[cq_at];

  // a word is read only when both its beats have room, counting words already asked for
  assign reserved = {1'b0, ask_q1, 1'b0} + {1'b0, ask_q2, 1'b0} + {1'b0, ask_q3, 1'b0} + {2'd0, high_next};
  assign ws_link_read = !cq_empty && head_kind == CMD_WRITE && words_asked != head_bursts
                        && ws_read != ws_fill && !ask_q1 && {1'b0, bq_count} + {1'b0, reserved} + 4'd2 <= 4'(BEATS);

  always_comb begin
    bq_push = 1'b0;
    bq_in = '0;
    bq_in.addr = head_addr + {25'd0, step};
    cmd_pop = 1'b0;
    order_push = 1'b0;
    order_fill = 1'b0;
    desc_push = 1'b0;
    if (ask_q3) begin
      bq_push = 1'b1;
      bq_in.data = write_staging_rdata[127:0];
      bq_in.addr = head_addr + {25'd0, ask_word_q3};
      bq_in.write = 1'b1;
      bq_in.strb = '1;
    end else if (high_next) begin
      bq_push = 1'b1;
      bq_in.data = write_staging_rdata[255:128];
      bq_in.addr = head_addr + {25'd0, high_word};
      bq_in.write = 1'b1;
      bq_in.strb = '1;
      bq_in.last = high_last;
      cmd_pop = high_last;
    end else if (!cq_empty && head_kind != CMD_WRITE && bq_count != 3'(BEATS)) begin
      bq_push = 1'b1;
      case (head_kind)
        CMD_READ: begin
          bq_in.last = step == head_bursts - 3'd1;
          cmd_pop = bq_in.last;
          order_push = bq_in.last;
          desc_push = bq_in.last;
        end
        CMD_FILL: begin
          bq_in.last = 1'b1;
          cmd_pop = 1'b1;
          order_push = 1'b1;
          order_fill = 1'b1;
        end
        default: begin
          bq_in.addr = head_addr;
          bq_in.write = 1'b1;
          if (step[0] == head_select[1]) begin
            bq_in.data = head_select[0] ? {head_word, 64'd0} : {64'd0, head_word};
            bq_in.strb = head_select[0] ? 16'hff00 : 16'h00ff;
          end
          bq_in.last = step[0];
          cmd_pop = step[0];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_head <= '0;
      cq_tail <= '0;
      step <= '0;
      words_asked <= '0;
      ask_q1 <= 1'b0;
      ask_q2 <= 1'b0;
      ask_q3 <= 1'b0;
      high_next <= 1'b0;
      ws_fill <= '0;
      ws_read <= '0;
    end else begin
      if (cmd_valid) begin
        cq_tail <= cq_tail + 1'b1;
      end
      if (cmd_pop) begin
        cq_head <= cq_head + 1'b1;
        step <= '0;
        words_asked <= '0;
      end else if (bq_push && !ask_q3 && !high_next) begin
        step <= step + 3'd1;
      end
      if (ws_take) begin
        ws_fill <= ws_fill + 7'd1;
      end
      if (ws_link_read) begin
        ws_read <= ws_read + 7'd1;
        words_asked <= words_asked + 3'd1;
      end
      ask_q1 <= ws_link_read;
      ask_q2 <= ask_q1;
      ask_q3 <= ask_q2;
      high_next <= ask_q3;
    end
  end

  always_ff @(posedge clk) begin
    ask_word_q1 <= words_asked;
    ask_last_q1 <= words_asked == head_bursts - 3'd1;
    ask_word_q2 <= ask_word_q1;
    ask_last_q2 <= ask_last_q1;
    ask_word_q3 <= ask_word_q2;
    ask_last_q3 <= ask_last_q2;
    high_word <= ask_word_q3;
    high_last <= ask_last_q3;
  end

  // order of outstanding responses: 1 for a fill, 0 for a line
  logic [63:0] order_kind;
  logic [5:0]  order_head;
  logic [5:0]  order_tail;
  logic [1:0]  fill_select [2];
  logic        fill_select_head;
  logic        fill_select_tail;

  // line descriptors: arrival, decoder input and response pointers
  logic [2:0]          desc_bursts [READ_LINES];
  logic [7:0]          desc_id [READ_LINES];
  logic                desc_direct [READ_LINES];
  logic                desc_decided [READ_LINES];
  logic [LINE_BITS:0]  desc_tail;
  logic [LINE_BITS:0]  arrive_line;
  logic [LINE_BITS:0]  decode_line;
  logic [LINE_BITS:0]  response_line;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_kind[order_tail] <= order_fill;
    end
    if (order_push && order_fill) begin
      fill_select[fill_select_tail] <= head_select;
    end
    if (desc_push) begin
      desc_bursts[desc_tail[LINE_BITS-1:0]] <= head_bursts;
      desc_id[desc_tail[LINE_BITS-1:0]] <= cq_id[cq_at];
    end
  end

  // controller responses through the input register
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_last;
  logic [3:0]   rsp_beat;
  logic         rsp_is_fill;
  logic [127:0] pack_low;
  logic [6:0]   rs_fill;
  logic         rs_write;
  logic         rsp_line_end;
  logic [2:0]   arrive_bursts;
  logic [63:0]  fill_capture;
  logic [1:0]   fill_sel;
  logic         fill_done;
  logic         direct_line;
  logic         direct_start;
  logic         direct_beat;
  logic         reader_idle;
  logic [5:0]   order_head_next;

  assign fill_sel = fill_select[fill_select_head];
  assign arrive_bursts = desc_bursts[arrive_line[LINE_BITS-1:0]];
  // a word from the controller yields the port to the reader for one cycle at most
  logic         rs_fresh;
  logic         rs_pending;
  logic [127:0] pack_high;
  logic         reader_wants;

  assign rs_fresh = rsp_valid && !rsp_is_fill && rsp_beat[0];
  assign rs_write = rs_pending || (rs_fresh && !reader_wants);
  assign rsp_line_end = rsp_valid && !rsp_is_fill && rsp_last;
  assign fill_done = rsp_valid && rsp_is_fill && rsp_last;
  assign order_head_next = order_head + {5'd0, fill_done || rsp_line_end};

  // beat 0 of a line goes straight to the decoder when no older line waits for it
  assign direct_start = rsp_valid && !rsp_is_fill && rsp_beat == 4'd0 && arrive_line == decode_line
                        && reader_idle && dec_in_ready;
  assign direct_beat = direct_start || (rsp_valid && !rsp_is_fill && direct_line && rsp_beat != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rs_pending <= 1'b0;
      pc_rsp_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      rsp_valid <= pc_rsp_valid && pc_rsp_ready;
      rs_pending <= rs_fresh && reader_wants;
      if (fill_done) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
      pc_rsp_ready <= !(fill_done || (fill_valid && !fill_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (pc_rsp_valid && pc_rsp_ready) begin
      rsp_data <= pc_rsp_data;
      rsp_last <= pc_rsp_last;
    end
    if (rsp_valid && !rsp_beat[0]) begin
      pack_low <= rsp_data;
    end
    if (rs_fresh) begin
      pack_high <= rsp_data;
    end
    if (rsp_valid && rsp_is_fill && rsp_beat[0] == fill_sel[1]) begin
      fill_capture <= fill_sel[0] ? rsp_data[127:64] : rsp_data[63:0];
    end
    if (fill_done) begin
      fill_data <= fill_sel[1] ? (fill_sel[0] ? rsp_data[127:64] : rsp_data[63:0]) : fill_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      rsp_is_fill <= 1'b0;
      fill_select_head <= 1'b0;
      fill_select_tail <= 1'b0;
      rsp_beat <= '0;
      rs_fill <= '0;
      arrive_line <= '0;
      desc_tail <= '0;
      direct_line <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 6'd1;
      end
      if (order_push && order_fill) begin
        fill_select_tail <= !fill_select_tail;
      end
      if (desc_push) begin
        desc_tail <= desc_tail + 1'b1;
      end
      // the kind of the next response is looked up a cycle ahead, so the decoder input sees a register
      rsp_is_fill <= (order_push && order_tail == order_head_next) ? order_fill : order_kind[order_head_next];
      if (fill_done || rsp_line_end) begin
        order_head <= order_head_next;
        rsp_beat <= '0;
      end else if (rsp_valid) begin
        rsp_beat <= rsp_beat + 4'd1;
      end
      if (fill_done) begin
        fill_select_head <= !fill_select_head;
      end
      if (rs_write) begin
        rs_fill <= rs_fill + 7'd1;
      end
      if (rsp_line_end) begin
        arrive_line <= arrive_line + 1'b1;
        direct_line <= 1'b0;
      end else if (direct_start) begin
        direct_line <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_decided[desc_tail[LINE_BITS-1:0]] <= 1'b0;
    end
    if (rsp_valid && !rsp_is_fill && rsp_beat == 4'd0) begin
      desc_decided[arrive_line[LINE_BITS-1:0]] <= 1'b1;
      desc_direct[arrive_line[LINE_BITS-1:0]] <= direct_start;
    end
  end

  // staged lines: read words back in line order, skipping lines that went straight to the decoder
  logic [LINE_BITS:0] reader_line;
  logic [6:0]         reader_word_addr;
  logic [2:0]         reader_word;
  logic               reader_decided;
  logic               reader_direct;
  logic [2:0]         reader_bursts;
  logic               reader_read;
  logic               reader_forward;
  logic               read_q1;
  logic               read_q2;
  logic               meta_first_q1;
  logic               meta_first_q2;
  logic [2:0]         meta_bursts_q1;
  logic [2:0]         meta_bursts_q2;
  logic               meta_end_q1;
  logic               meta_end_q2;

  // the capture register and up to two held words ahead of it, oldest first
  logic               cap_valid;
  logic               cap_high;
  logic               cap_first;
  logic               cap_end;
  logic [2:0]         cap_bursts;
  logic [1:0]         held;
  logic               hold_valid;
  logic               hold_high;
  logic               held_first [2];
  logic               held_end [2];
  logic [2:0]         held_bursts [2];
  logic [255:0]       held_word [2];
  logic               hold_first;
  logic               hold_end;
  logic [2:0]         hold_bursts;
  logic [255:0]       hold_word;
  logic               hold_pop;
  logic               hold_push;
  logic [1:0]         held_kept;
  logic [255:0]       push_word;
  logic               push_first;
  logic               push_end;
  logic [2:0]         push_bursts;
  logic               staged_valid;
  logic               staged_high;
  logic               staged_first;
  logic               staged_end;
  logic [2:0]         staged_bursts;
  logic [255:0]       staged_word;
  logic               staged_take;
  logic               staged_done;
  logic               cap_done;
  logic [2:0]         words_owned;
  logic               dec_take;
  logic               dec_line_end;

  assign reader_decided = desc_decided[reader_line[LINE_BITS-1:0]] && reader_line != desc_tail;
  assign reader_direct = desc_direct[reader_line[LINE_BITS-1:0]];
  assign reader_bursts = desc_bursts[reader_line[LINE_BITS-1:0]];
  assign reader_idle = !cap_valid && !hold_valid && !read_q1 && !read_q2 && reader_line == decode_line;

  assign hold_valid = held != 2'd0;
  assign hold_first = held_first[0];
  assign hold_end = held_end[0];
  assign hold_bursts = held_bursts[0];
  assign hold_word = held_word[0];

  // a word held as it is written offers its low beat in that cycle already
  assign staged_valid = hold_valid || cap_valid || reader_forward;
  assign staged_high = hold_valid ? hold_high : cap_valid && cap_high;
  assign staged_first = (hold_valid ? hold_first : cap_valid ? cap_first : push_first) && !staged_high;
  assign staged_end = (hold_valid ? hold_end : cap_valid ? cap_end : push_end) && staged_high;
  assign staged_bursts = hold_valid ? hold_bursts : cap_valid ? cap_bursts : push_bursts;
  assign staged_word = hold_valid ? hold_word : cap_valid ? read_staging_rdata : read_staging_wdata;
  assign staged_take = staged_valid && !direct_beat && dec_in_ready;
  assign staged_done = staged_high && !direct_beat && dec_in_ready;
  assign cap_done = staged_done && !hold_valid && cap_valid;

  // a word is read when it and the words on their way still fit in the capture and hold registers
  // a high beat is never the first of a line, so the decoder takes it in the cycle it is offered
  assign words_owned = {1'b0, held} + {2'd0, cap_valid} + {2'd0, read_q1} + {2'd0, read_q2} - {2'd0, staged_high};
  assign reader_wants = reader_decided && !reader_direct && reader_word_addr != rs_fill && words_owned < 3'd2;
  assign reader_read = reader_wants && !rs_pending;

  // a word that the reader waits for is held as it is written when nothing is captured or on its way, which
  // saves the macro's write-to-capture time where staged lines take over from straight ones
  assign hold_pop = staged_done && hold_valid;
  assign held_kept = held - {1'b0, hold_pop};
  assign reader_forward = rs_write && reader_decided && !reader_direct && reader_word_addr == rs_fill
                          && !cap_valid && !read_q1 && !read_q2 && held_kept != 2'd2;

  // a landing word pushes an unfinished captured word behind the held ones
  assign hold_push = reader_forward || (read_q2 && cap_valid && !cap_done);
  assign push_word = reader_forward ? read_staging_wdata : read_staging_rdata;
  assign push_first = reader_forward ? reader_word == 3'd0 : cap_first;
  assign push_end = reader_forward ? reader_word == reader_bursts - 3'd1 : cap_end;
  assign push_bursts = reader_forward ? reader_bursts : cap_bursts;

  always_comb begin
    read_staging_req = rs_write || reader_read;
    read_staging_we = rs_write;
    read_staging_addr = rs_write ? rs_fill[5:0] : reader_word_addr[5:0];
    read_staging_wdata = {rs_pending ? pack_high : rsp_data, pack_low};
  end

  always_comb begin
    dec_in_valid = direct_beat || staged_valid;
    dec_in_data = direct_beat ? rsp_data : (staged_high ? staged_word[255:128] : staged_word[127:0]);
    dec_in_first = direct_beat ? rsp_beat == 4'd0 : staged_first;
    dec_in_bursts = direct_beat ? arrive_bursts : staged_bursts;
    dec_take = dec_in_valid && dec_in_ready;
    dec_line_end = dec_take && (direct_beat ? rsp_line_end : staged_end);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_line <= '0;
      reader_word_addr <= '0;
      reader_word <= '0;
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      cap_valid <= 1'b0;
      cap_high <= 1'b0;
      held <= '0;
      hold_high <= 1'b0;
      decode_line <= '0;
      response_line <= '0;
    end else begin
      if (reader_decided && reader_direct) begin
        reader_line <= reader_line + 1'b1;
        reader_word_addr <= reader_word_addr + {4'd0, reader_bursts};
      end else if (reader_read || reader_forward) begin
        reader_word_addr <= reader_word_addr + 7'd1;
        if (reader_word == reader_bursts - 3'd1) begin
          reader_word <= '0;
          reader_line <= reader_line + 1'b1;
        end else begin
          reader_word <= reader_word + 3'd1;
        end
      end
      read_q1 <= reader_read;
      read_q2 <= read_q1;

      // consume from the held words first
      held <= held_kept + {1'b0, hold_push};
      if (staged_take && hold_valid) begin
        hold_high <= !hold_high;
      end
      if (hold_push && held_kept == 2'd0) begin
        hold_high <= (!reader_forward && cap_high) || (staged_take && !hold_valid);
      end
      if (staged_take && !hold_valid && cap_valid) begin
        cap_high <= 1'b1;
        if (cap_high) begin
          cap_valid <= 1'b0;
          cap_high <= 1'b0;
        end
      end

      if (read_q2) begin
        cap_valid <= 1'b1;
        cap_high <= 1'b0;
      end

      if (dec_line_end) begin
        decode_line <= decode_line + 1'b1;
      end
      if (dec_out_line_done) begin
        response_line <= response_line + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_read) begin
      meta_first_q1 <= reader_word == 3'd0;
      meta_end_q1 <= reader_word == reader_bursts - 3'd1;
      meta_bursts_q1 <= reader_bursts;
    end
    meta_first_q2 <= meta_first_q1;
    meta_end_q2 <= meta_end_q1;
    meta_bursts_q2 <= meta_bursts_q1;
    if (hold_pop) begin
      held_word[0] <= held_word[1];
      held_first[0] <= held_first[1];
      held_end[0] <= held_end[1];
      held_bursts[0] <= held_bursts[1];
    end
    if (hold_push) begin
      held_word[held_kept[0]] <= push_word;
      held_first[held_kept[0]] <= push_first;
      held_end[held_kept[0]] <= push_end;
      held_bursts[held_kept[0]] <= push_bursts;
    end
    if (read_q2) begin
      cap_first <= meta_first_q2;
      cap_end <= meta_end_q2;
      cap_bursts <= meta_bursts_q2;
    end
  end

  // words of a line are free once the decoder has its last beat
  logic [2:0] decode_bursts;

  assign decode_bursts = desc_bursts[decode_line[LINE_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_release <= 1'b0;
      read_release_words <= '0;
      line_done <= 1'b0;
    end else begin
      read_release <= dec_line_end;
      read_release_words <= decode_bursts;
      line_done <= dec_out_line_done;
    end
  end

  logic [LINE_BITS-1:0] response_next;

  assign response_next = response_line[LINE_BITS-1:0] + {{(LINE_BITS-1){1'b0}}, dec_out_line_done};

  always_ff @(posedge clk) begin
    fab_rsp_id <= desc_id[response_next];
  end

  assign link_idle = cq_empty && bq_count == 3'd0 && order_head == order_tail && !rsp_valid
                     && !ask_q1 && !ask_q2 && !high_next;

endmodule

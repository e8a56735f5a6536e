module mce_encoder #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         size_valid,
  input  logic         size_ready,
  output logic [2:0]   size_bursts,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = 64 * LANES;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int QUEUE_DEPTH = GROUPS + 4;
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int WINDOW_BITS = 568;
  localparam int MERGE_BITS = 256 + WINDOW_BITS;
  localparam int LANE_WIDTH = $clog2(LANES);

  // the whole datapath stalls on one registered hold, taken from the skid entries
  logic advance;

  // input beat
  logic                   beat_valid;
  logic [255:0]           beat_data;
  logic                   beat_half;
  logic                   beat_last;
  logic [GROUP_WIDTH-1:0] group_count;
  logic                   queue_full;
  logic                   take;
  logic [GROUP_BITS-1:0]  group_data;

  assign beat_last = (LANES == 4) || beat_half;
  assign take = advance && beat_valid && !queue_full;
  // in_ready leaves a register, so its next value is formed from the next state
  logic beat_valid_next;
  logic beat_half_next;
  logic advance_next;
  logic queue_full_next;

  assign beat_valid_next = (in_valid && in_ready) || (beat_valid && !(take && beat_last));
  assign beat_half_next = !(in_valid && in_ready) && (beat_half || take);

  generate
    if (LANES == 4) begin : g_whole_beat
      assign group_data = beat_data;
    end else begin : g_half_beat
      assign group_data = beat_half ? beat_data[255:128] : beat_data[127:0];
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_half <= 1'b0;
      group_count <= '0;
    end else begin
      if (in_valid && in_ready) begin
        beat_valid <= 1'b1;
        beat_half <= 1'b0;
      end else if (take && beat_last) begin
        beat_valid <= 1'b0;
      end else if (take) begin
        beat_half <= 1'b1;
      end
      if (take) begin
        group_count <= group_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !beat_valid_next || (advance_next && !queue_full_next && ((LANES == 4) || beat_half_next));
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat_data <= in_data;
    end
  end

  // value lanes
  logic        first_group;
  logic [10:0] base_now;
  logic [10:0] base_held;
  logic [10:0] last_exponent;
  logic [51:0] last_mantissa;
  logic [51:0] lane_prev_mantissa [LANES];
  logic [10:0] lane_prev_exponent [LANES];
  logic        lane_sign [LANES];
  logic [10:0] lane_exponent [LANES];
  logic [3:0]  lane_kept [LANES];
  logic        lane_same [LANES];
  logic        lane_delta [LANES];
  logic [3:0]  lane_delta_code [LANES];
  logic        lane_candidate [LANES];

  assign first_group = group_count == '0;
  assign base_now = first_group ? group_data[62:52] : base_held;

  generate
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      if (j == 0) begin : g_head
        assign lane_prev_mantissa[j] = first_group ? 52'd0 : last_mantissa;
        assign lane_prev_exponent[j] = first_group ? base_now : last_exponent;
      end else begin : g_tail
        assign lane_prev_mantissa[j] = group_data[64*(j-1) +: 52];
        assign lane_prev_exponent[j] = group_data[64*(j-1)+52 +: 11];
      end

      mce_encode_lane u_lane (
        .value         (group_data[64*j +: 64]),
        .prev_mantissa (lane_prev_mantissa[j]),
        .prev_exponent (lane_prev_exponent[j]),
        .base          (base_now),
        .sign          (lane_sign[j]),
        .exponent      (lane_exponent[j]),
        .kept          (lane_kept[j]),
        .same          (lane_same[j]),
        .delta         (lane_delta[j]),
        .delta_code    (lane_delta_code[j]),
        .candidate     (lane_candidate[j])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (take) begin
      base_held <= base_now;
      last_exponent <= lane_exponent[LANES-1];
      last_mantissa <= group_data[GROUP_BITS-64 +: 52];
    end
  end

  // group queue, holding raw values until the line's header is known
  logic [GROUP_BITS-1:0]  queue_data [QUEUE_DEPTH];
  logic [4*LANES-1:0]     queue_kept [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0] queue_write;
  logic [QUEUE_WIDTH-1:0] queue_read;
  logic [QUEUE_WIDTH:0]   queue_count;
  logic                   queue_pop;
  logic [4*LANES-1:0]     group_kept;
  logic [QUEUE_WIDTH:0]   queue_count_next;

  assign queue_count_next = queue_count + (QUEUE_WIDTH+1)'(take) - (QUEUE_WIDTH+1)'(queue_pop);
  assign queue_full_next = queue_count_next == (QUEUE_WIDTH+1)'(QUEUE_DEPTH);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      group_kept[4*j +: 4] = lane_kept[j];
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
    end else begin
      if (take) begin
        queue_write <= (queue_write == QUEUE_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
      queue_full <= queue_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queue_data[queue_write] <= group_data;
      queue_kept[queue_write] <= group_kept;
    end
  end

  // lane results
  logic                   p1_valid;
  logic [GROUP_WIDTH-1:0] p1_group;
  logic [10:0]            p1_exponent [LANES];
  logic                   p1_sign [LANES];
  logic [3:0]             p1_kept [LANES];
  logic                   p1_same [LANES];
  logic                   p1_delta [LANES];
  logic [3:0]             p1_delta_code [LANES];
  logic                   p1_candidate [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_group <= group_count;
      for (int j = 0; j < LANES; j++) begin
        p1_exponent[j] <= lane_exponent[j];
        p1_sign[j] <= lane_sign[j];
        p1_kept[j] <= lane_kept[j];
        p1_same[j] <= lane_same[j];
        p1_delta[j] <= lane_delta[j];
        p1_delta_code[j] <= lane_delta_code[j];
        p1_candidate[j] <= lane_candidate[j];
      end
    end
  end

  // dictionary, first step: compare with the entries and the neighbouring groups
  logic                   p2_valid;
  logic [GROUP_WIDTH-1:0] p2_group;
  logic [10:0]            p2_exponent [LANES];
  logic                   p2_sign [LANES];
  logic [3:0]             p2_kept [LANES];
  logic                   p2_same [LANES];
  logic                   p2_delta [LANES];
  logic [3:0]             p2_delta_code [LANES];
  logic                   p2_candidate [LANES];
  logic                   p2_hit [LANES];
  logic [1:0]             p2_hit_index [LANES];
  logic [LANES-1:0]       p2_match_prior [LANES];
  logic [LANES-1:0]       p2_match_within [LANES];

  logic [10:0]            dict_entry [4];
  logic [2:0]             dict_count;
  logic [LANES-1:0]       prior_new;
  logic [1:0]             prior_slot [LANES];
  logic [10:0]            prior_exponent [LANES];

  logic                   use_entries;
  logic                   use_prior;
  logic [10:0]            neighbour_exponent [LANES];
  logic                   hit_next [LANES];
  logic [1:0]             hit_index_next [LANES];
  logic [LANES-1:0]       match_prior_next [LANES];
  logic [LANES-1:0]       match_within_next [LANES];

  // with no bubble behind it the group one ahead is still in p2 and the entries lag by two groups
  assign use_entries = p2_valid ? (p1_group >= GROUP_WIDTH'(2)) : (p1_group != '0);
  assign use_prior = p1_group != '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      neighbour_exponent[l] = p2_valid ? p2_exponent[l] : prior_exponent[l];
    end
    for (int j = 0; j < LANES; j++) begin
      hit_next[j] = 1'b0;
      hit_index_next[j] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (use_entries && (3'(k) < dict_count) && (p1_exponent[j] == dict_entry[k])) begin
          hit_next[j] = 1'b1;
          hit_index_next[j] = 2'(k);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        match_prior_next[j][l] = use_prior && (p1_exponent[j] == neighbour_exponent[l]);
        match_within_next[j][l] = (l < j) && (p1_exponent[j] == p1_exponent[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_group <= p1_group;
      for (int j = 0; j < LANES; j++) begin
        p2_exponent[j] <= p1_exponent[j];
        p2_sign[j] <= p1_sign[j];
        p2_kept[j] <= p1_kept[j];
        p2_same[j] <= p1_same[j];
        p2_delta[j] <= p1_delta[j];
        p2_delta_code[j] <= p1_delta_code[j];
        p2_candidate[j] <= p1_candidate[j] && p1_valid;
        p2_hit[j] <= hit_next[j];
        p2_hit_index[j] <= hit_index_next[j];
        p2_match_prior[j] <= match_prior_next[j];
        p2_match_within[j] <= match_within_next[j];
      end
    end
  end

  // dictionary, second step: rank the new candidates and classify
  localparam logic [1:0] CASE_SAME = 2'd0;
  localparam logic [1:0] CASE_DELTA = 2'd1;
  localparam logic [1:0] CASE_DICTIONARY = 2'd2;
  localparam logic [1:0] CASE_LITERAL = 2'd3;

  logic [2:0]       base_count;
  logic [LANES-1:0] prior_live;
  logic             in_prior [LANES];
  logic [1:0]       prior_index [LANES];
  logic             duplicate [LANES];
  logic [LANE_WIDTH-1:0] first_of [LANES];
  logic             fresh [LANES];
  logic [3:0]       rank [LANES];
  logic             placed [LANES];
  logic [1:0]       lane_case [LANES];
  logic [1:0]       lane_index [LANES];
  logic [3:0]       fresh_total;
  logic [2:0]       count_next;
  logic [10:0]      entry_next [4];

  assign base_count = (p2_group == '0) ? 3'd0 : dict_count;
  assign prior_live = (p2_group == '0) ? '0 : prior_new;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      in_prior[j] = 1'b0;
      prior_index[j] = 2'd0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (p2_match_prior[j][l] && prior_live[l]) begin
          in_prior[j] = 1'b1;
          prior_index[j] = prior_slot[l];
        end
      end
      duplicate[j] = 1'b0;
      first_of[j] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (p2_match_within[j][l] && p2_candidate[l]) begin
          duplicate[j] = 1'b1;
          first_of[j] = LANE_WIDTH'(l);
        end
      end
      fresh[j] = p2_candidate[j] && !p2_hit[j] && !in_prior[j] && !duplicate[j];
    end

    fresh_total = 4'(base_count);
    for (int j = 0; j < LANES; j++) begin
      rank[j] = fresh_total;
      placed[j] = fresh[j] && (fresh_total < 4'd4);
      fresh_total = fresh_total + 4'(fresh[j]);
    end
    count_next = (fresh_total > 4'd4) ? 3'd4 : fresh_total[2:0];

    for (int j = 0; j < LANES; j++) begin
      lane_index[j] = 2'd0;
      if (p2_same[j]) begin
        lane_case[j] = CASE_SAME;
      end else if (p2_delta[j]) begin
        lane_case[j] = CASE_DELTA;
      end else if (p2_hit[j]) begin
        lane_case[j] = CASE_DICTIONARY;
        lane_index[j] = p2_hit_index[j];
      end else if (in_prior[j]) begin
        lane_case[j] = CASE_DICTIONARY;
        lane_index[j] = prior_index[j];
      end else if (fresh[j]) begin
        lane_case[j] = placed[j] ? CASE_DICTIONARY : CASE_LITERAL;
        lane_index[j] = rank[j][1:0];
      end else begin
        lane_case[j] = placed[first_of[j]] ? CASE_DICTIONARY : CASE_LITERAL;
        lane_index[j] = rank[first_of[j]][1:0];
      end
    end

    for (int k = 0; k < 4; k++) begin
      entry_next[k] = dict_entry[k];
      for (int j = 0; j < LANES; j++) begin
        if (placed[j] && (rank[j][1:0] == 2'(k))) begin
          entry_next[k] = p2_exponent[j];
        end
      end
    end
  end

  logic [43:0] dict_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dict_count <= 3'd0;
      prior_new <= '0;
    end else if (advance && p2_valid) begin
      dict_count <= count_next;
      for (int j = 0; j < LANES; j++) begin
        prior_new[j] <= placed[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && p2_valid) begin
      for (int k = 0; k < 4; k++) begin
        dict_entry[k] <= entry_next[k];
      end
      for (int j = 0; j < LANES; j++) begin
        prior_slot[j] <= rank[j][1:0];
        prior_exponent[j] <= p2_exponent[j];
      end
      if (p2_group == GROUP_WIDTH'(GROUPS - 1)) begin
        for (int k = 0; k < 4; k++) begin
          dict_final[11*k +: 11] <= (3'(k) < count_next) ? entry_next[k] : 11'd0;
        end
      end
    end
  end

  logic                   p3_valid;
  logic [GROUP_WIDTH-1:0] p3_group;
  logic [10:0]            p3_exponent [LANES];
  logic                   p3_sign [LANES];
  logic [3:0]             p3_kept [LANES];
  logic [5:0]             p3_kept_sum;
  logic [5:0]             kept_sum_next;

  always_comb begin
    kept_sum_next = 6'd0;
    for (int j = 0; j < LANES; j++) begin
      kept_sum_next = kept_sum_next + 6'(p2_kept[j]);
    end
  end
  logic [3:0]             p3_delta_code [LANES];
  logic [1:0]             p3_case [LANES];
  logic [1:0]             p3_index [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (advance) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p3_group <= p2_group;
      p3_kept_sum <= kept_sum_next;
      for (int j = 0; j < LANES; j++) begin
        p3_exponent[j] <= p2_exponent[j];
        p3_sign[j] <= p2_sign[j];
        p3_kept[j] <= p2_kept[j];
        p3_delta_code[j] <= p2_delta_code[j];
        p3_case[j] <= lane_case[j];
        p3_index[j] <= lane_index[j];
      end
    end
  end

  // group prefix and index codes
  logic [3*LANES-1:0]  group_prefix;
  logic [5:0]          group_prefix_length;
  logic [11*LANES-1:0] group_index;
  logic [5:0]          group_index_length;
  logic [5:0]          group_header_part;
  logic [8:0]          group_size_part;

  always_comb begin
    group_prefix = '0;
    group_prefix_length = 6'd0;
    group_index = '0;
    group_index_length = 6'd0;
    for (int j = 0; j < LANES; j++) begin
      case (p3_case[j])
        CASE_SAME: begin
          group_prefix_length = group_prefix_length + 6'd1;
        end
        CASE_DELTA: begin
          group_prefix = group_prefix | ((3*LANES)'(2'b01) << group_prefix_length);
          group_prefix_length = group_prefix_length + 6'd2;
          group_index = group_index | ((11*LANES)'(p3_delta_code[j]) << group_index_length);
          group_index_length = group_index_length + 6'd4;
        end
        CASE_DICTIONARY: begin
          group_prefix = group_prefix | ((3*LANES)'(3'b011) << group_prefix_length);
          group_prefix_length = group_prefix_length + 6'd3;
          group_index = group_index | ((11*LANES)'(p3_index[j]) << group_index_length);
          group_index_length = group_index_length + 6'd2;
        end
        default: begin
          group_prefix = group_prefix | ((3*LANES)'(3'b111) << group_prefix_length);
          group_prefix_length = group_prefix_length + 6'd3;
          group_index = group_index | ((11*LANES)'(p3_exponent[j]) << group_index_length);
          group_index_length = group_index_length + 6'd11;
        end
      endcase
    end
    // lengths summed apart from the shifts above, which they would otherwise wait for
    group_header_part = 6'd0;
    for (int j = 0; j < LANES; j++) begin
      case (p3_case[j])
        CASE_SAME: group_header_part = group_header_part + 6'd1;
        CASE_DELTA: group_header_part = group_header_part + 6'd6;
        CASE_DICTIONARY: group_header_part = group_header_part + 6'd5;
        default: group_header_part = group_header_part + 6'd14;
      endcase
    end
    group_size_part = 9'(group_header_part) + {1'b0, p3_kept_sum, 2'b00};
  end

  logic                   p4_valid;
  logic [GROUP_WIDTH-1:0] p4_group;
  logic [3*LANES-1:0]     p4_prefix;
  logic [5:0]             p4_prefix_length;
  logic [11*LANES-1:0]    p4_index;
  logic [5:0]             p4_index_length;
  logic [5:0]             p4_header_part;
  logic [8:0]             p4_size_part;
  logic [4*LANES-1:0]     p4_kept;
  logic [LANES-1:0]       p4_sign;
  logic [10:0]            p4_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else if (advance) begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p4_group <= p3_group;
      p4_prefix <= group_prefix;
      p4_prefix_length <= group_prefix_length;
      p4_index <= group_index;
      p4_index_length <= group_index_length;
      p4_header_part <= group_header_part;
      p4_size_part <= group_size_part;
      p4_base <= p3_exponent[0];
      for (int j = 0; j < LANES; j++) begin
        p4_kept[4*j +: 4] <= p3_kept[j];
        p4_sign[j] <= p3_sign[j];
      end
    end
  end

  // line header fields
  logic         acc_done;
  logic [47:0]  acc_prefix;
  logic [5:0]   acc_prefix_length;
  logic [175:0] acc_index;
  logic [7:0]   acc_index_length;
  logic [8:0]   acc_header_length;
  logic [10:0]  acc_size;
  logic [63:0]  acc_kept;
  logic [15:0]  acc_sign;
  logic [10:0]  acc_base;
  logic         line_end;

  assign line_end = p4_valid && (p4_group == GROUP_WIDTH'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else if (advance) begin
      acc_done <= line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && p4_valid) begin
      if (p4_group == '0) begin
        acc_prefix <= 48'(p4_prefix);
        acc_prefix_length <= p4_prefix_length;
        acc_index <= 176'(p4_index);
        acc_index_length <= 8'(p4_index_length);
        acc_header_length <= 9'd135 + 9'(p4_header_part);
        acc_size <= 11'd135 + 11'(p4_size_part);
        acc_base <= p4_base;
      end else begin
        acc_prefix <= acc_prefix | (48'(p4_prefix) << acc_prefix_length);
        acc_prefix_length <= acc_prefix_length + p4_prefix_length;
        acc_index <= acc_index | (176'(p4_index) << acc_index_length);
        acc_index_length <= acc_index_length + 8'(p4_index_length);
        acc_header_length <= acc_header_length + 9'(p4_header_part);
        acc_size <= acc_size + 11'(p4_size_part);
      end
      // constant slices under a compare, since a written slice with a variable base reads differently across tools
      for (int g = 0; g < GROUPS; g++) begin
        if (p4_group == GROUP_WIDTH'(g)) begin
          acc_kept[4*LANES*g +: 4*LANES] <= p4_kept;
          acc_sign[LANES*g +: LANES] <= p4_sign;
        end
      end
    end
  end

  // line size, taken from the last group before it reaches the accumulators
  logic [8:0]  header_length;
  logic [10:0] line_size;
  logic        line_raw;
  logic [2:0]  line_bursts;

  assign header_length = acc_header_length + 9'(p4_header_part);
  assign line_size = acc_size + 11'(p4_size_part);
  assign line_raw = line_size > 11'd768;
  assign line_bursts = line_raw ? 3'd4 : 3'(line_size[10:8] + 3'(line_size[7:0] != 8'd0));

  logic [6:0] li_header_nibbles;
  logic [1:0] li_header_shift;
  logic       li_raw;
  logic [2:0] li_bursts;

  always_ff @(posedge clk) begin
    if (advance && line_end) begin
      li_header_nibbles <= header_length[8:2];
      li_header_shift <= header_length[1:0];
      li_raw <= line_raw;
      li_bursts <= line_bursts;
    end
  end

  // header image, one cycle after the size
  logic [283:0] header_tail;
  logic [358:0] header_image;
  logic [358:0] li_header;

  assign header_tail = 284'({acc_index, dict_final, acc_sign}) << acc_prefix_length;
  assign header_image = 359'({acc_prefix, acc_base, acc_kept}) | {header_tail, 75'd0};

  always_ff @(posedge clk) begin
    if (advance && acc_done) begin
      li_header <= header_image;
    end
  end

  // read the queue from the line's last group on, so group 0 meets its header at the merge
  logic                   read_active;
  logic [GROUP_WIDTH-1:0] read_group;
  logic                   r1_valid;
  logic [GROUP_WIDTH-1:0] r1_group;
  logic [GROUP_BITS-1:0]  r1_data;
  logic [4*LANES-1:0]     r1_kept;
  logic [5:0]             r1_nibbles;
  logic [GROUP_BITS-1:0]  head_data;
  logic [4*LANES-1:0]     head_kept;
  logic [5:0]             head_nibbles;

  always_comb begin
    head_data = '0;
    head_kept = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_read == QUEUE_WIDTH'(q)) begin
        head_data = queue_data[q];
        head_kept = queue_kept[q];
      end
    end
    head_nibbles = 6'd0;
    for (int j = 0; j < LANES; j++) begin
      head_nibbles = head_nibbles + 6'(head_kept[4*j +: 4]);
    end
  end

  assign queue_pop = advance && (line_end || read_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_group <= '0;
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= queue_pop;
      if (queue_pop) begin
        read_group <= read_group + 1'b1;
        read_active <= read_group != GROUP_WIDTH'(GROUPS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_group <= read_group;
      r1_data <= head_data;
      r1_kept <= head_kept;
      r1_nibbles <= head_nibbles;
    end
  end

  // mantissa chunk of a group, packed in pairs of lanes
  localparam int PAIRS = LANES / 2;
  localparam int PAIR_BITS = 104;

  logic [51:0]           chunk_mantissa [LANES];
  logic [51:0]           chunk_prev [LANES];
  logic [51:0]           chunk_xor [LANES];
  logic [PAIR_BITS-1:0]  pair_bits [PAIRS];
  logic [GROUP_BITS-1:0] chunk_shifted;
  logic [51:0]           r1_last_mantissa;
  logic [1:0]            fine_nibbles;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      chunk_mantissa[j] = r1_data[64*j +: 52];
      if (j == 0) begin
        chunk_prev[j] = (r1_group == '0) ? 52'd0 : r1_last_mantissa;
      end else begin
        chunk_prev[j] = r1_data[64*(j-1) +: 52];
      end
      chunk_xor[j] = chunk_mantissa[j] ^ chunk_prev[j];
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_bits[p] = PAIR_BITS'(chunk_xor[2*p]) | (PAIR_BITS'(chunk_xor[2*p+1]) << {r1_kept[8*p +: 4], 2'b00});
    end
  end

  generate
    if (LANES == 4) begin : g_two_pairs
      logic [4:0] pair_offset;
      logic [4:0] r1_pair_offset;

      always_ff @(posedge clk) begin
        if (advance) begin
          r1_pair_offset <= 5'(head_kept[3:0]) + 5'(head_kept[7:4]);
        end
      end

      assign pair_offset = r1_pair_offset + 5'(fine_nibbles);
      assign chunk_shifted = (GROUP_BITS'(pair_bits[0]) << {fine_nibbles, li_header_shift}) | (GROUP_BITS'(pair_bits[1]) << {pair_offset, li_header_shift});
    end else begin : g_one_pair
      assign chunk_shifted = GROUP_BITS'(pair_bits[0]) << {fine_nibbles, li_header_shift};
    end
  endgenerate

  logic                   r2_valid;
  logic [GROUP_WIDTH-1:0] r2_group;
  logic [GROUP_BITS-1:0]  r2_data;
  logic [6:0]             r2_nibbles;
  logic                   r2_first;
  logic [6:0]             r1_nibbles_line;

  assign r1_nibbles_line = li_raw ? 7'(16 * LANES) : 7'(r1_nibbles);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (r1_valid) begin
        r1_last_mantissa <= r1_data[GROUP_BITS-64 +: 52];
      end
      r2_group <= r1_group;
      r2_first <= r1_group == '0;
      r2_data <= li_raw ? r1_data : chunk_shifted;
      r2_nibbles <= r1_nibbles_line;
    end
  end

  // output window
  logic [WINDOW_BITS-1:0] window_bits;
  logic [2:0]             window_bursts;
  logic [2:0]             window_words;
  logic                   window_pending;
  logic [WINDOW_BITS-1:0] merge_base;
  logic [7:0]             merge_position;
  logic [MERGE_BITS-1:0]  merge_bits;
  logic [7:0]             fill_next;
  logic [8:0]             fill_ahead;
  logic                   window_full;
  logic                   emit_full;
  logic                   emit_flush;
  logic                   emit;
  logic [255:0]           emit_data;
  logic                   emit_last;
  logic                   emit_first;
  logic [2:0]             words_after;

  assign merge_base = !r2_first ? window_bits : (li_raw ? '0 : WINDOW_BITS'(li_header));
  assign merge_bits = MERGE_BITS'(merge_base) | (MERGE_BITS'(r2_data) << {merge_position[7:2], 4'b0000});
  assign emit_full = r2_valid && window_full;
  assign emit_flush = window_pending && (!r2_valid || r2_first);
  assign emit = emit_full || emit_flush;
  assign emit_data = emit_flush ? window_bits[255:0] : merge_bits[255:0];
  assign emit_last = emit_flush || (window_words == window_bursts - 3'd1);
  assign emit_first = window_words == 3'd0;
  assign words_after = window_words + 3'(emit_full);
  assign fill_next = r2_valid ? (merge_position + 8'(r2_nibbles) - (window_full ? 8'd64 : 8'd0)) : merge_position;

  // decide one cycle ahead whether the next group fills a word, so the window select leaves a register
  assign fill_ahead = 9'(merge_position) + 9'(r2_nibbles) + 9'(r1_nibbles_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_full <= 1'b0;
    end else if (advance) begin
      if (!r1_valid || (r1_group == '0)) begin
        window_full <= 1'b0;
      end else if (!r2_valid) begin
        window_full <= (9'(merge_position) + 9'(r1_nibbles_line)) >= 9'd64;
      end else begin
        window_full <= window_full ? (fill_ahead >= 9'd128) : (fill_ahead >= 9'd64);
      end
    end
  end

  // the low two bits of the next position are applied in the chunk stage, so the merge shifts by whole 16-bit steps
  logic [7:0] position_next;

  assign position_next = (r1_valid && (r1_group == '0)) ? (li_raw ? 8'd0 : 8'(li_header_nibbles)) : fill_next;

  // the same two bits without the carry chain of fill_next
  always_comb begin
    if (r1_valid && (r1_group == '0)) begin
      fine_nibbles = li_raw ? 2'd0 : li_header_nibbles[1:0];
    end else if (r2_valid) begin
      fine_nibbles = merge_position[1:0] + r2_nibbles[1:0];
    end else begin
      fine_nibbles = merge_position[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      merge_position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_words <= 3'd0;
    end else if (advance) begin
      if (r2_valid) begin
        window_words <= r2_first ? 3'd0 : words_after;
        window_pending <= (r2_group == GROUP_WIDTH'(GROUPS - 1)) && (words_after != window_bursts);
      end else if (emit_flush) begin
        window_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && r2_valid) begin
      window_bits <= emit_full ? merge_bits[256 +: WINDOW_BITS] : merge_bits[WINDOW_BITS-1:0];
      if (r2_first) begin
        window_bursts <= li_bursts;
      end
    end
  end

  // output register with a skid entry behind it
  logic         out_busy;
  logic         out_first;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_first;
  logic         out_push;
  logic         out_pop;
  logic         out_take;
  logic         busy_next;
  logic         first_next;
  logic signed [3:0] size_credit;
  logic signed [3:0] credit_next;
  logic         size_pop;

  assign out_push = advance && emit;
  assign out_pop = out_valid && out_ready;
  assign out_take = !out_busy || out_pop;
  assign busy_next = out_take ? (skid_valid || out_push) : 1'b1;
  assign first_next = !out_take ? out_first : (skid_valid ? skid_first : emit_first);
  assign credit_next = size_credit + 4'(size_pop) - 4'(out_pop && out_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      size_credit <= 4'sd0;
    end else begin
      out_busy <= busy_next;
      out_valid <= busy_next && (!first_next || !credit_next[3]);
      size_credit <= credit_next;
      if (out_take) begin
        skid_valid <= 1'b0;
      end else if (out_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
        out_first <= skid_first;
      end else if (out_push) begin
        out_data <= emit_data;
        out_last <= emit_last;
        out_first <= emit_first;
      end
    end
    if (!out_take && out_push) begin
      skid_data <= emit_data;
      skid_last <= emit_last;
      skid_first <= emit_first;
    end
  end

  // size register with a skid entry behind it
  logic       size_push;
  logic       size_take;
  logic       size_skid_valid;
  logic [2:0] size_skid_bursts;

  assign size_push = advance && line_end;
  assign size_pop = size_valid && size_ready;
  assign size_take = !size_valid || size_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
      size_skid_valid <= 1'b0;
    end else begin
      if (size_take) begin
        size_valid <= size_skid_valid || size_push;
        size_skid_valid <= 1'b0;
      end else if (size_push) begin
        size_skid_valid <= 1'b1;
      end
    end
  end

  // hold everything while either skid entry is occupied
  assign advance_next = !((out_take ? 1'b0 : (skid_valid || out_push)) || (size_take ? 1'b0 : (size_skid_valid || size_push)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (size_take) begin
      size_bursts <= size_skid_valid ? size_skid_bursts : line_bursts;
    end
    if (!size_take && size_push) begin
      size_skid_bursts <= line_bursts;
    end
  end

endmodule

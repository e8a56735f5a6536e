module mce_decoder #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic [2:0]   in_bursts,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  localparam int UNITS = 16 / LANES;
  localparam int UNIT_BITS = $clog2(UNITS);
  localparam int UNITS_PER_BEAT = 4 / LANES;
  localparam int POSITIONS = 64;

  typedef logic [POSITIONS-1:0] position_t;
  typedef logic [POSITIONS-1:0][8:0] jump_t;

  // starts are one-hot over prefix bit positions, and a jump table holds the span of one to four tokens
  function automatic position_t advance(input position_t from, input jump_t jump, input int shortest);
    position_t next;
    next = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int d = 0; d < 9; d++) begin
        if (p + shortest + d < POSITIONS) begin
          next[p + shortest + d] = next[p + shortest + d] | (from[p] & jump[p][d]);
        end
      end
    end
    return next;
  endfunction

  function automatic logic [1:0] token_case(input position_t at, input logic [POSITIONS-1:0][1:0] kind);
    logic [1:0] found;
    found = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      found = found | ({2{at[p]}} & kind[p]);
    end
    return found;
  endfunction

  function automatic logic [3:0] index_length(input logic [1:0] exponent_case);
    case (exponent_case)
      2'd1: return 4'd4;
      2'd2: return 4'd2;
      2'd3: return 4'd11;
      default: return 4'd0;
    endcase
  endfunction

  logic                 stall;
  logic                 accept;
  logic                 start;
  logic                 go;
  logic                 release_window;
  logic                 rd_sel_q;
  logic                 rd_next;
  logic [UNIT_BITS-1:0] unit_q;
  logic [UNIT_BITS-1:0] unit_next;

  // input side and windows
  logic                 wr_sel_q;
  logic                 in_line_q;
  logic [2:0]           wr_slot_q;
  logic [1:0]           busy_q;
  logic [1:0]           ready_q;
  logic [1:0]           raw_q;
  logic [3:0]           total_q [2];
  logic [3:0]           received_q [2];
  logic [1023:0]        window_q [2];

  assign in_ready = in_line_q | ~busy_q[wr_sel_q];
  assign accept = in_valid & in_ready;
  assign start = accept & ~in_line_q & in_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_sel_q <= 1'b0;
      in_line_q <= 1'b0;
      wr_slot_q <= '0;
    end else if (start) begin
      in_line_q <= 1'b1;
      wr_slot_q <= 3'd1;
    end else if (accept && in_line_q) begin
      if (4'(wr_slot_q) == total_q[wr_sel_q] - 4'd1) begin
        in_line_q <= 1'b0;
        wr_sel_q <= ~wr_sel_q;
      end else begin
        wr_slot_q <= wr_slot_q + 3'd1;
      end
    end
  end

  // the slot under the write pointer takes in_data every cycle, so its enable does not wait for in_valid
  logic [7:0] slot_write [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 8; s++) begin
        slot_write[w][s] = wr_sel_q == w[0] && (in_line_q ? wr_slot_q == s[2:0] : s == 0 && !busy_q[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 8; s++) begin
        if (slot_write[w][s]) begin
          window_q[w][128*s +: 128] <= in_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (!rst_n) begin
        total_q[w] <= '0;
        received_q[w] <= '0;
        raw_q[w] <= 1'b0;
      end else if (start && wr_sel_q == w[0]) begin
        total_q[w] <= {in_bursts, 1'b0};
        received_q[w] <= 4'd1;
        raw_q[w] <= in_bursts[2];
      end else if (accept && in_line_q && wr_sel_q == w[0]) begin
        received_q[w] <= received_q[w] + 4'd1;
      end
    end
  end

  // header_q follows in_data between lines and holds from a first beat. Header stage 2 still reads it in the
  // line's third cycle, which is safe because a line has at least two beats.
  logic [122:0] header_q;
  logic         hd0_valid_q;
  logic         hd0_win_q;

  always_ff @(posedge clk) begin
    if (!in_line_q) begin
      header_q <= in_data[122:0];
      hd0_win_q <= wr_sel_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd0_valid_q <= 1'b0;
    end else begin
      hd0_valid_q <= start;
    end
  end

  // prefix parse tables, shared by the first two header stages
  logic [POSITIONS+2:0]          stream;
  jump_t                         jump1;
  jump_t                         jump2;
  jump_t                         jump3;
  jump_t                         jump4;
  logic [POSITIONS-1:0][1:0]     kind;

  assign stream = (POSITIONS+3)'(header_q[122:75]);

  always_comb begin
    jump1 = '0;
    jump2 = '0;
    jump3 = '0;
    jump4 = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      jump1[p][0] = ~stream[p];
      jump1[p][1] = stream[p] & ~stream[p+1];
      jump1[p][2] = stream[p] & stream[p+1];
      kind[p][1] = stream[p] & stream[p+1];
      kind[p][0] = stream[p] & (~stream[p+1] | stream[p+2]);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      for (int a = 0; a < 3; a++) begin
        for (int d = 0; d < 3; d++) begin
          if (p + a + 1 < POSITIONS) begin
            jump2[p][a+d] = jump2[p][a+d] | (jump1[p][a] & jump1[p+a+1][d]);
          end
        end
      end
    end
    for (int p = 0; p < POSITIONS; p++) begin
      for (int a = 0; a < 3; a++) begin
        for (int d = 0; d < 5; d++) begin
          if (p + a + 1 < POSITIONS) begin
            jump3[p][a+d] = jump3[p][a+d] | (jump1[p][a] & jump2[p+a+1][d]);
          end
        end
      end
    end
    for (int p = 0; p < POSITIONS; p++) begin
      for (int a = 0; a < 5; a++) begin
        for (int d = 0; d < 5; d++) begin
          if (p + a + 2 < POSITIONS) begin
            jump4[p][a+d] = jump4[p][a+d] | (jump2[p][a] & jump2[p+a+2][d]);
          end
        end
      end
    end
  end

  // header stage 1: tokens 0 to 12
  position_t  first_start;
  position_t  start4;
  position_t  start_early [8];
  position_t  start_late [5];
  logic [1:0] case_early [8];
  logic [5:0] quad_sum [4];
  logic [4:0] pair_sum [8];

  assign first_start = POSITIONS'(1);
  assign start4 = advance(first_start, jump4, 4);

  always_comb begin
    start_early[0] = first_start;
    start_early[1] = advance(first_start, jump1, 1);
    start_early[2] = advance(first_start, jump2, 2);
    start_early[3] = advance(first_start, jump3, 3);
    start_early[4] = start4;
    start_early[5] = advance(start4, jump1, 1);
    start_early[6] = advance(start4, jump2, 2);
    start_early[7] = advance(start4, jump3, 3);
    start_late[0] = advance(start4, jump4, 4);
    start_late[1] = advance(start_late[0], jump1, 1);
    start_late[2] = advance(start_late[0], jump2, 2);
    start_late[3] = advance(start_late[0], jump3, 3);
    start_late[4] = advance(start_late[0], jump4, 4);
    for (int i = 0; i < 8; i++) begin
      case_early[i] = token_case(start_early[i], kind);
    end
    for (int i = 0; i < 8; i++) begin
      pair_sum[i] = 5'(header_q[8*i +: 4]) + 5'(header_q[8*i+4 +: 4]);
    end
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] = 6'(pair_sum[2*i]) + 6'(pair_sum[2*i+1]);
    end
  end

  logic       hd1_valid_q;
  logic       hd1_win_q;
  position_t  hd1_start_q [5];
  logic [1:0] hd1_case_q [8];
  logic [5:0] hd1_quad_q [4];
  logic [4:0] hd1_pair_q [8];

  always_ff @(posedge clk) begin
    hd1_win_q <= hd0_win_q;
    hd1_start_q <= start_late;
    hd1_case_q <= case_early;
    hd1_quad_q <= quad_sum;
    hd1_pair_q <= pair_sum;
  end

  // header stage 2: tokens 13 to 15, prefix length, partial counts and kept-length sums
  position_t  start16;
  position_t  start_final [3];
  logic [1:0] case_all [16];
  logic [5:0] prefix_extra;
  logic [3:0] count_nonsame;
  logic [3:0] count_odd;
  logic [3:0] count_literal;
  logic [7:0] kept_before [UNITS];

  always_comb begin
    start_final[0] = advance(hd1_start_q[4], jump1, 1);
    start_final[1] = advance(hd1_start_q[4], jump2, 2);
    start_final[2] = advance(hd1_start_q[4], jump3, 3);
    start16 = advance(hd1_start_q[4], jump4, 4);
    for (int i = 0; i < 8; i++) begin
      case_all[i] = hd1_case_q[i];
    end
    for (int i = 0; i < 5; i++) begin
      case_all[8+i] = token_case(hd1_start_q[i], kind);
    end
    for (int i = 0; i < 3; i++) begin
      case_all[13+i] = token_case(start_final[i], kind);
    end
    prefix_extra = '0;
    for (int p = 16; p < POSITIONS; p++) begin
      prefix_extra = prefix_extra | ({6{start16[p]}} & 6'(p - 16));
    end
    count_nonsame = '0;
    count_odd = '0;
    count_literal = '0;
    for (int i = 0; i < 13; i++) begin
      count_nonsame = count_nonsame + 4'(case_all[i] != 2'd0);
      count_odd = count_odd + 4'(case_all[i][0]);
      count_literal = count_literal + 4'(case_all[i] == 2'd3);
    end
    for (int u = 0; u < UNITS; u++) begin
      kept_before[u] = '0;
      for (int q = 0; q < (LANES * u) / 4; q++) begin
        kept_before[u] = kept_before[u] + 8'(hd1_quad_q[q]);
      end
      if ((LANES * u) % 4 != 0) begin
        kept_before[u] = kept_before[u] + 8'(hd1_pair_q[(LANES * u) / 2 - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd1_valid_q <= 1'b0;
    end else begin
      hd1_valid_q <= hd0_valid_q;
    end
  end

  logic       hd2_valid_q;
  logic       hd2_win_q;
  logic [1:0] hd2_case_q [16];
  logic [5:0] hd2_prefix_extra_q;
  logic [3:0] hd2_nonsame_q;
  logic [3:0] hd2_odd_q;
  logic [3:0] hd2_literal_q;
  logic [7:0] hd2_kept_before_q [UNITS];

  always_ff @(posedge clk) begin
    hd2_win_q <= hd1_win_q;
    hd2_case_q <= case_all;
    hd2_prefix_extra_q <= prefix_extra;
    hd2_nonsame_q <= count_nonsame;
    hd2_odd_q <= count_odd;
    hd2_literal_q <= count_literal;
    hd2_kept_before_q <= kept_before;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd2_valid_q <= 1'b0;
    end else begin
      hd2_valid_q <= hd1_valid_q;
    end
  end

  // header stage 3: header length and index offsets of every unit
  logic [4:0] total_nonsame;
  logic [4:0] total_odd;
  logic [4:0] total_literal;
  logic [8:0] header_length;
  logic [7:0] index_before [UNITS];

  always_comb begin
    total_nonsame = 5'(hd2_nonsame_q);
    total_odd = 5'(hd2_odd_q);
    total_literal = 5'(hd2_literal_q);
    for (int i = 13; i < 16; i++) begin
      total_nonsame = total_nonsame + 5'(hd2_case_q[i] != 2'd0);
      total_odd = total_odd + 5'(hd2_case_q[i][0]);
      total_literal = total_literal + 5'(hd2_case_q[i] == 2'd3);
    end
    header_length = 9'd151 + {2'b00, total_nonsame, 2'b00} + 9'(total_odd) + {1'b0, total_literal, 3'b000};
    for (int u = 0; u < UNITS; u++) begin
      index_before[u] = '0;
      for (int i = 0; i < LANES * u; i++) begin
        index_before[u] = index_before[u] + 8'(index_length(hd2_case_q[i]));
      end
    end
  end

  logic       hd3_valid_q;
  logic       hd3_win_q;
  logic [6:0] hd3_header_nibble_q;
  logic [5:0] hd3_prefix_extra_q;
  logic [7:0] hd3_index_before_q [UNITS];
  logic [7:0] hd3_kept_before_q [UNITS];

  always_ff @(posedge clk) begin
    hd3_win_q <= hd2_win_q;
    hd3_header_nibble_q <= header_length[8:2];
    hd3_prefix_extra_q <= hd2_prefix_extra_q;
    hd3_index_before_q <= index_before;
    hd3_kept_before_q <= hd2_kept_before_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd3_valid_q <= 1'b0;
    end else begin
      hd3_valid_q <= hd2_valid_q;
    end
  end

  // header stage 4: nibble position of every other unit
  logic [8:0] unit_start [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_start[u] = 9'(hd3_header_nibble_q) + 9'(hd3_kept_before_q[u]);
    end
  end

  // line descriptors, unit 0 from stage 3 and the other units from stage 4
  logic [4:0]  unit_chunk_q [2][UNITS];
  logic [2:0]  unit_nibble_q [2][UNITS];
  logic [7:0]  unit_index_q [2][UNITS];
  logic [1:0]  line_bit_q [2];
  logic [5:0]  line_prefix_extra_q [2];
  logic [31:0] line_case_q [2];
  logic [4:0]  unit_chunk_d [2][UNITS];
  logic [2:0]  unit_nibble_d [2][UNITS];
  logic [7:0]  unit_index_d [2][UNITS];
  logic [1:0]  line_bit_d [2];
  logic [5:0]  line_prefix_extra_d [2];

  always_comb begin
    unit_chunk_d = unit_chunk_q;
    unit_nibble_d = unit_nibble_q;
    unit_index_d = unit_index_q;
    line_bit_d = line_bit_q;
    line_prefix_extra_d = line_prefix_extra_q;
    for (int w = 0; w < 2; w++) begin
      if (hd2_valid_q && hd2_win_q == w[0]) begin
        unit_index_d[w][0] = {2'b00, hd2_prefix_extra_q};
        line_prefix_extra_d[w] = hd2_prefix_extra_q;
        if (raw_q[w]) begin
          unit_chunk_d[w][0] = '0;
          unit_nibble_d[w][0] = '0;
          line_bit_d[w] = '0;
        end else begin
          unit_chunk_d[w][0] = {1'b0, header_length[8:5]};
          unit_nibble_d[w][0] = header_length[4:2];
          line_bit_d[w] = header_length[1:0];
        end
      end
      if (hd3_valid_q && hd3_win_q == w[0]) begin
        for (int u = 1; u < UNITS; u++) begin
          unit_index_d[w][u] = 8'(hd3_prefix_extra_q) + hd3_index_before_q[u];
          if (raw_q[w]) begin
            unit_chunk_d[w][u] = 5'(2 * LANES * u);
            unit_nibble_d[w][u] = '0;
          end else begin
            unit_chunk_d[w][u] = unit_start[u][7:3];
            unit_nibble_d[w][u] = unit_start[u][2:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    unit_chunk_q <= unit_chunk_d;
    unit_nibble_q <= unit_nibble_d;
    unit_index_q <= unit_index_d;
    line_bit_q <= line_bit_d;
    line_prefix_extra_q <= line_prefix_extra_d;
    for (int w = 0; w < 2; w++) begin
      if (hd2_valid_q && hd2_win_q == w[0]) begin
        for (int i = 0; i < 16; i++) begin
          line_case_q[w][2*i +: 2] <= hd2_case_q[i];
        end
      end
    end
  end

  // ready rises with the unit 0 descriptor, and the other units follow a cycle later, before their turn
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (!rst_n) begin
        busy_q[w] <= 1'b0;
        ready_q[w] <= 1'b0;
      end else begin
        if (start && wr_sel_q == w[0]) begin
          busy_q[w] <= 1'b1;
        end else if (release_window && rd_sel_q == w[0]) begin
          busy_q[w] <= 1'b0;
        end
        if (hd2_valid_q && hd2_win_q == w[0]) begin
          ready_q[w] <= 1'b1;
        end else if (release_window && rd_sel_q == w[0]) begin
          ready_q[w] <= 1'b0;
        end
      end
    end
  end

  // align: one unit of LANES values a cycle
  logic [3:0]           beats_needed;
  logic                 beats_present;

  // values 0 to 3 end in beat 4 at the latest and the others in beat 5
  always_comb begin
    if (raw_q[rd_sel_q]) begin
      beats_needed = 4'((LANES * (int'(unit_q) + 1)) / 2);
    end else if (LANES * int'(unit_q) < 4) begin
      beats_needed = 4'd5;
    end else begin
      beats_needed = 4'd6;
    end
  end

  assign beats_present = received_q[rd_sel_q] >= beats_needed || received_q[rd_sel_q] == total_q[rd_sel_q];
  assign go = ready_q[rd_sel_q] & beats_present & ~stall;
  assign release_window = go && unit_q == UNIT_BITS'(UNITS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel_q <= 1'b0;
      unit_q <= '0;
    end else begin
      rd_sel_q <= rd_next;
      unit_q <= unit_next;
    end
  end

  // the shift amounts of the next align are registered ahead of it, taken from the descriptor inputs so that a
  // descriptor written in this cycle is seen
  logic [4:0]           align_chunk_q;
  logic [2:0]           align_nibble_q;
  logic [7:0]           align_index_q;
  logic [1:0]           align_bit_q;
  logic [5:0]           align_prefix_extra_q;

  assign rd_next = release_window ? ~rd_sel_q : rd_sel_q;
  assign unit_next = go ? unit_q + UNIT_BITS'(1) : unit_q;

  always_ff @(posedge clk) begin
    align_chunk_q <= unit_chunk_d[rd_next][unit_next];
    align_nibble_q <= unit_nibble_d[rd_next][unit_next];
    align_index_q <= unit_index_d[rd_next][unit_next];
    align_bit_q <= line_bit_d[rd_next];
    align_prefix_extra_q <= line_prefix_extra_d[rd_next];
  end

  logic [1023:0] window_read;
  logic [258:0]  chunk_near;
  logic [255:0]  chunk;
  logic [43:0]   index_chunk;
  logic [59:0]   header_fields;
  logic [15:0]   signs;
  logic [43:0]   dictionary;
  logic [3:0]    lane_kept [LANES];
  logic [1:0]    lane_case [LANES];
  logic [5:0]    lane_offset [LANES];
  logic [5:0]    lane_index_offset [LANES];
  logic          lane_sign [LANES];

  assign window_read = window_q[rd_sel_q];
  assign chunk_near = 259'(window_read >> {align_chunk_q, 5'd0});
  assign chunk = 256'(chunk_near >> align_bit_q);
  assign index_chunk = 44'(window_read[402:151] >> align_index_q);
  assign header_fields = 60'(window_read[182:91] >> align_prefix_extra_q);
  assign signs = header_fields[15:0];
  assign dictionary = header_fields[59:16];

  always_comb begin
    logic [5:0] kept_sum;
    logic [5:0] index_sum;
    kept_sum = 6'(align_nibble_q);
    index_sum = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_kept[j] = window_read[4 * (LANES * int'(unit_q) + j) +: 4];
      lane_case[j] = line_case_q[rd_sel_q][2 * (LANES * int'(unit_q) + j) +: 2];
      lane_sign[j] = signs[LANES * int'(unit_q) + j];
      lane_offset[j] = raw_q[rd_sel_q] ? 6'(16 * j) : kept_sum;
      lane_index_offset[j] = index_sum;
      kept_sum = kept_sum + 6'(lane_kept[j]);
      index_sum = index_sum + 6'(index_length(lane_case[j]));
    end
  end

  logic                 s1_valid_q;
  logic [UNIT_BITS-1:0] s1_unit_q;
  logic                 s1_raw_q;
  logic [255:0]         s1_chunk_q;
  logic [43:0]          s1_index_chunk_q;
  logic [43:0]          s1_dictionary_q;
  logic [10:0]          s1_base_q;
  logic [3:0]           s1_kept_q [LANES];
  logic [1:0]           s1_case_q [LANES];
  logic [5:0]           s1_offset_q [LANES];
  logic [5:0]           s1_index_offset_q [LANES];
  logic                 s1_sign_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else if (!stall) begin
      s1_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s1_unit_q <= unit_q;
      s1_raw_q <= raw_q[rd_sel_q];
      s1_chunk_q <= chunk;
      s1_index_chunk_q <= index_chunk;
      s1_dictionary_q <= dictionary;
      s1_base_q <= window_read[74:64];
      s1_kept_q <= lane_kept;
      s1_case_q <= lane_case;
      s1_offset_q <= lane_offset;
      s1_index_offset_q <= lane_index_offset;
      s1_sign_q <= lane_sign;
    end
  end

  // extract, in the lanes
  logic                 s2_valid_q;
  logic [UNIT_BITS-1:0] s2_unit_q;
  logic                 s2_raw_q;
  logic [10:0]          s2_base_q;
  logic [43:0]          s2_dictionary_q;
  logic                 load_lanes;
  logic [51:0]          lane_mantissa [LANES];
  logic [10:0]          lane_exponent [LANES];
  logic                 lane_same [LANES];
  logic                 lane_sign_out [LANES];

  assign load_lanes = s1_valid_q & ~stall;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mce_decode_lane u_lane (
      .clk           (clk),
      .load          (load_lanes),
      .chunk         (s1_chunk_q),
      .offset        (s1_offset_q[j]),
      .kept          (s1_kept_q[j]),
      .raw           (s1_raw_q),
      .index_chunk   (s1_index_chunk_q),
      .index_offset  (s1_index_offset_q[j]),
      .exponent_case (s1_case_q[j]),
      .sign          (s1_sign_q[j]),
      .base          (s2_base_q),
      .dictionary    (s2_dictionary_q),
      .mantissa      (lane_mantissa[j]),
      .exponent      (lane_exponent[j]),
      .same          (lane_same[j]),
      .sign_out      (lane_sign_out[j])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else if (!stall) begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_lanes) begin
      s2_unit_q <= s1_unit_q;
      s2_raw_q <= s1_raw_q;
      s2_base_q <= s1_base_q;
      s2_dictionary_q <= s1_dictionary_q;
    end
  end

  // rebuild: lane prefix XORs are formed first, so the carried mantissa sees one XOR
  logic                  s2_first;
  logic [51:0]           carry_mantissa_q;
  logic [10:0]           carry_exponent_q;
  logic [51:0]           carry_mantissa_in;
  logic [10:0]           carry_exponent_in;
  logic [51:0]           prefix_xor [LANES];
  logic                  prefix_found [LANES];
  logic [10:0]           prefix_exponent [LANES];
  logic [51:0]           value_mantissa [LANES];
  logic [10:0]           value_exponent [LANES];
  logic [64*LANES-1:0]   values;

  assign s2_first = s2_unit_q == '0;
  assign carry_mantissa_in = s2_first ? '0 : carry_mantissa_q;
  assign carry_exponent_in = s2_first ? s2_base_q : carry_exponent_q;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (j == 0) begin
        prefix_xor[j] = lane_mantissa[j];
        prefix_found[j] = ~lane_same[j];
        prefix_exponent[j] = lane_exponent[j];
      end else begin
        prefix_xor[j] = prefix_xor[j-1] ^ lane_mantissa[j];
        prefix_found[j] = prefix_found[j-1] | ~lane_same[j];
        prefix_exponent[j] = lane_same[j] ? prefix_exponent[j-1] : lane_exponent[j];
      end
    end
    for (int j = 0; j < LANES; j++) begin
      value_mantissa[j] = s2_raw_q ? lane_mantissa[j] : prefix_xor[j] ^ carry_mantissa_in;
      value_exponent[j] = prefix_found[j] ? prefix_exponent[j] : carry_exponent_in;
      values[64*j +: 64] = {lane_sign_out[j], value_exponent[j], value_mantissa[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q && !stall) begin
      carry_mantissa_q <= value_mantissa[LANES-1];
      carry_exponent_q <= value_exponent[LANES-1];
    end
  end

  // output queue of two beats, so stall is a register and out_ready only reaches out_data
  logic           out_valid_q;
  logic           out_last_q;
  logic [255:0]   out_data_q;
  logic           spare_valid_q;
  logic           spare_last_q;
  logic [255:0]   spare_data_q;
  logic [255:0]   beat_data;
  logic           beat_last;
  logic           push;
  logic           out_free;
  int             beat_part;

  assign stall = spare_valid_q;
  assign beat_part = int'(s2_unit_q) % UNITS_PER_BEAT;
  assign push = s2_valid_q && !stall && beat_part == UNITS_PER_BEAT - 1;
  assign beat_last = s2_unit_q == UNIT_BITS'(UNITS - 1);
  assign out_free = ~out_valid_q | out_ready;

  if (UNITS_PER_BEAT == 1) begin : g_whole_beat
    assign beat_data = values;
  end else begin : g_part_beat
    logic [64*LANES*(UNITS_PER_BEAT-1)-1:0] beat_low_q;

    always_ff @(posedge clk) begin
      if (s2_valid_q && !stall && beat_part != UNITS_PER_BEAT - 1) begin
        for (int part = 0; part < UNITS_PER_BEAT - 1; part++) begin
          if (beat_part == part) begin
            beat_low_q[64*LANES*part +: 64*LANES] <= values;
          end
        end
      end
    end

    assign beat_data = {values, beat_low_q};
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare_data_q <= beat_data;
    end
    if (out_free && (spare_valid_q || push)) begin
      out_data_q <= spare_valid_q ? spare_data_q : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_last_q <= 1'b0;
    end else begin
      if (push) begin
        spare_last_q <= beat_last;
      end
      if (out_free) begin
        out_valid_q <= spare_valid_q | push;
        spare_valid_q <= 1'b0;
        if (spare_valid_q || push) begin
          out_last_q <= spare_valid_q ? spare_last_q : beat_last;
        end
      end else begin
        spare_valid_q <= spare_valid_q | push;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;

endmodule

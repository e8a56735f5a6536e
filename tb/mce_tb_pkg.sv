`ifndef MCE_TB_PKG_SV
`define MCE_TB_PKG_SV

package mce_tb_pkg;

  // vector sets from tests/cases, loaded one after another
  localparam int CORNER_COUNT = 64;
  localparam int RANDOM_COUNT = 512;
  localparam int WORKLOAD_COUNT = 256;
  localparam int DECODER_COUNT = 1;
  localparam int CORNER_BASE = 0;
  localparam int RANDOM_BASE = CORNER_BASE + CORNER_COUNT;
  localparam int WORKLOAD_BASE = RANDOM_BASE + RANDOM_COUNT;
  localparam int DECODER_BASE = WORKLOAD_BASE + WORKLOAD_COUNT;
  localparam int VECTOR_COUNT = DECODER_BASE + DECODER_COUNT;

  // named corner lines
  localparam int VEC_WORST_LATENCY = CORNER_BASE + 0;
  localparam int VEC_EXACT_768 = CORNER_BASE + 1;
  localparam int VEC_EXACT_769 = CORNER_BASE + 2;
  localparam int VEC_DICT_OVERFLOW = CORNER_BASE + 3;
  localparam int VEC_ZERO = CORNER_BASE + 4;
  localparam int VEC_RAW_FIRST = CORNER_BASE + 39;

  // stored images that only the decoder sees (sixteen literal codes)
  localparam int VEC_SIXTEEN_LITERALS = DECODER_BASE + 0;

  localparam int CONTROLLER_LATENCY = 64;

  // AHB-Lite register map
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_CTRL = 32'h004;
  localparam logic [31:0] REG_IDLE = 32'h008;
  localparam logic [31:0] REG_FLUSH = 32'h00c;
  localparam logic [31:0] REG_STATUS = 32'h010;
  localparam logic [31:0] REG_META_BASE = 32'h040;
  localparam logic [31:0] REG_READS = 32'h100;
  localparam logic [31:0] REG_WRITES = 32'h104;
  localparam logic [31:0] REG_RAW = 32'h108;
  localparam logic [31:0] REG_MISSES = 32'h10c;
  localparam logic [31:0] ID_VALUE = 32'h4d434531;
  localparam logic [31:0] IDLE_RESET = 32'h00001000;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h14d43001;

  // a request names its data by vector or by an entry of the bench's list of given lines, which
  // keeps the request small where the simulator inlines every push
  typedef struct {
    bit          write;
    bit [25:0]   line;
    int          vec;
    int          given;
  } fab_request_t;

  typedef struct {
    bit [7:0]    id;
    bit [1023:0] data;
    bit          check;
    bit [25:0]   line;
    int          accepted;
    int          first_valid;
    bit          measure;
  } read_expect_t;

  typedef struct {
    int          channel;
    bit [25:0]   line;
    int          bursts;
    bit [1023:0] image;
    bit          coded;
    int          vec;
  } write_expect_t;

  typedef struct {
    bit          write;
    bit [27:0]   addr;
    bit [127:0]  data;
    bit [15:0]   strb;
  } pc_beat_t;

  typedef struct {
    bit [127:0]  data;
    bit          last;
    int          release_cycle;
    bit          first_of_line;
    bit [25:0]   line;
  } pc_return_t;

  function automatic bit in_region(bit [25:0] line, bit [8:0] base);
    return line[25:17] == base;
  endfunction

  function automatic bit [25:0] region_line_of(bit [25:0] line, bit [8:0] base);
    bit [20:0] group;
    group = line[25:5];
    return {base, 17'(group >> 4)};
  endfunction

  // burst address and bit position of a line's code in the region
  function automatic bit [27:0] code_burst(bit [25:0] line, bit [8:0] base);
    bit [20:0] group;
    group = line[25:5];
    return {region_line_of(line, base), group[3:2]};
  endfunction

  function automatic int code_bit(bit [25:0] line);
    bit [20:0] group;
    group = line[25:5];
    return 64 * int'(group[1:0]) + 2 * int'(line[4:0]);
  endfunction

  function automatic bit [25:0] data_line(int tag, int set, int index);
    bit [12:0] t;
    bit [7:0] s;
    bit [4:0] l;
    t = 13'(tag);
    s = 8'(set);
    l = 5'(index);
    return {t, s, l};
  endfunction

endpackage

`endif

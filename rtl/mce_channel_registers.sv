module mce_channel_registers #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid_in,
  input  logic        request_write_in,
  input  logic [9:0]  request_address_in,
  input  logic [31:0] request_data_in,
  input  logic        request_error_in,
  output logic        request_valid_out,
  output logic        request_write_out,
  output logic [9:0]  request_address_out,
  output logic [31:0] request_data_out,
  output logic        request_error_out,

  output logic        cfg_compress,
  output logic [8:0]  cfg_meta_base,
  output logic        cfg_flush,
  input  logic        sts_flush_done,
  output logic        flush_pending,
  output logic        idle_enable,
  output logic [7:0]  idle_cycles,

  input  logic        sts_read_line,
  input  logic        sts_write_line,
  input  logic        sts_raw_line,
  input  logic        sts_meta_miss,
  input  logic        busy,
  input  logic        clock_running,
  input  logic        clock_ran
);

  // word addresses
  localparam logic [9:0] AddressCtrl = 10'h001;
  localparam logic [9:0] AddressIdle = 10'h002;
  localparam logic [9:0] AddressFlush = 10'h003;
  localparam logic [9:0] AddressStatus = 10'h004;
  localparam logic [9:0] AddressMetaBase = 10'h010 + 10'(CHANNEL);
  localparam logic [9:0] AddressReads = 10'h040 + 10'(4 * CHANNEL);
  localparam logic [9:0] AddressWrites = AddressReads + 10'h001;
  localparam logic [9:0] AddressRaw = AddressReads + 10'h002;
  localparam logic [9:0] AddressMisses = AddressReads + 10'h003;

  logic        compress_q;
  logic [8:0]  meta_base_q;
  logic        idle_enable_q;
  logic [7:0]  idle_cycles_q;
  logic        flush_requested_q;
  logic        flush_raised_q;
  logic        flush_done_q;
  logic        busy_q;
  logic        read_line_q;
  logic        write_line_q;
  logic        raw_line_q;
  logic        meta_miss_q;
  logic [31:0] reads_q;
  logic [31:0] writes_q;
  logic [31:0] raw_q;
  logic [31:0] misses_q;

  // decode
  logic select_ctrl;
  logic select_idle;
  logic select_flush;
  logic select_status;
  logic select_meta_base;
  logic select_reads;
  logic select_writes;
  logic select_raw;
  logic select_misses;
  logic write_access;
  logic read_access;

  assign select_ctrl = request_address_in == AddressCtrl;
  assign select_idle = request_address_in == AddressIdle;
  assign select_flush = request_address_in == AddressFlush;
  assign select_status = request_address_in == AddressStatus;
  assign select_meta_base = request_address_in == AddressMetaBase;
  assign select_reads = request_address_in == AddressReads;
  assign select_writes = request_address_in == AddressWrites;
  assign select_raw = request_address_in == AddressRaw;
  assign select_misses = request_address_in == AddressMisses;
  assign write_access = request_valid_in & request_write_in;
  assign read_access = request_valid_in & ~request_write_in;

  // read data, merged into the passing word
  logic [31:0] read_word;
  logic        meta_base_refused;

  always_comb begin
    read_word = 32'd0;
    if (select_ctrl) begin
      read_word[CHANNEL] = compress_q;
    end
    if (select_idle && CHANNEL == 0) begin
      read_word[0] = idle_enable_q;
      read_word[15:8] = idle_cycles_q;
    end
    if (select_flush) begin
      read_word[CHANNEL] = flush_requested_q | flush_raised_q;
    end
    if (select_status) begin
      read_word[CHANNEL] = busy_q;
      read_word[8 + CHANNEL] = clock_running;
    end
    if (select_meta_base) begin
      read_word[8:0] = meta_base_q;
    end
    if (select_reads) begin
      read_word = reads_q;
    end
    if (select_writes) begin
      read_word = writes_q;
    end
    if (select_raw) begin
      read_word = raw_q;
    end
    if (select_misses) begin
      read_word = misses_q;
    end
  end

  assign meta_base_refused = write_access & select_meta_base & compress_q;

  // bus stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_out <= 1'b0;
    end else begin
      request_valid_out <= request_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    request_write_out <= request_write_in;
    request_address_out <= request_address_in;
    request_data_out <= request_data_in | (read_access ? read_word : 32'd0);
    request_error_out <= request_error_in | meta_base_refused;
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compress_q <= 1'b0;
      meta_base_q <= 9'd0;
      idle_enable_q <= 1'b0;
      idle_cycles_q <= 8'h10;
    end else if (write_access) begin
      if (select_ctrl) begin
        compress_q <= request_data_in[CHANNEL];
      end
      if (select_idle) begin
        idle_enable_q <= request_data_in[0];
        idle_cycles_q <= request_data_in[15:8];
      end
      if (select_meta_base && !compress_q) begin
        meta_base_q <= request_data_in[8:0];
      end
    end
  end

  // flush handshake with the partition, a second request during a flush waiting for the next one
  logic flush_written;

  assign flush_written = write_access & select_flush & request_data_in[CHANNEL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_requested_q <= 1'b0;
      flush_raised_q <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= sts_flush_done;
      if (flush_raised_q) begin
        if (flush_done_q) begin
          flush_raised_q <= 1'b0;
        end
        if (flush_written) begin
          flush_requested_q <= 1'b1;
        end
      end else if (flush_requested_q && !flush_done_q) begin
        flush_raised_q <= 1'b1;
        flush_requested_q <= flush_written;
      end else if (flush_written) begin
        flush_requested_q <= 1'b1;
      end
    end
  end

  // counters, where a pulse held by a stopped partition clock counts once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      read_line_q <= 1'b0;
      write_line_q <= 1'b0;
      raw_line_q <= 1'b0;
      meta_miss_q <= 1'b0;
      reads_q <= 32'd0;
      writes_q <= 32'd0;
      raw_q <= 32'd0;
      misses_q <= 32'd0;
    end else begin
      busy_q <= busy;
      read_line_q <= sts_read_line & clock_ran;
      write_line_q <= sts_write_line & clock_ran;
      raw_line_q <= sts_raw_line & clock_ran;
      meta_miss_q <= sts_meta_miss & clock_ran;
      reads_q <= reads_q + 32'(read_line_q);
      writes_q <= writes_q + 32'(write_line_q);
      raw_q <= raw_q + 32'(raw_line_q);
      misses_q <= misses_q + 32'(meta_miss_q);
    end
  end

  assign cfg_compress = compress_q;
  assign cfg_meta_base = meta_base_q;
  assign cfg_flush = flush_raised_q;
  assign flush_pending = flush_requested_q | flush_raised_q;
  assign idle_enable = idle_enable_q;
  assign idle_cycles = idle_cycles_q;

endmodule

module mce_top_bist_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [31:0] Idcode = 32'h14d43001;
  localparam logic [11:0] AddressIdle = 12'h008;
  localparam logic [11:0] AddressFlush = 12'h00c;
  localparam logic [11:0] AddressStatus = 12'h010;
  localparam int PollLimit = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #357 clk = ~clk;
  always #1000 hclk = ~hclk;
  always #10000 tck = ~tck;

  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          trst_n = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          test_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [217:0]   scan_in = '0;
  logic [7:0]    fab_req_valid = '0;
  logic [2047:0] fab_req_data = '0;
  logic [207:0]  fab_req_addr = '0;
  logic [7:0]    fab_req_write = '0;
  logic [63:0]   fab_req_id = '0;
  logic [7:0]    fab_rsp_ready = '1;
  logic [7:0]    pc_req_ready = '1;
  logic [7:0]    pc_rsp_valid = '0;
  logic [1023:0] pc_rsp_data = '0;
  logic [7:0]    pc_rsp_last = '0;

  // the only subordinate on the bus, so its hreadyout is the bus's hready
  logic          hsel = 1'b0;
  logic [31:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [2:0]    hburst = 3'b000;
  logic [3:0]    hprot = 4'b0011;
  logic [31:0]   hwdata = '0;

  wire           tdo;
  wire [217:0]    scan_out;
  wire [7:0]     fab_req_ready;
  wire [7:0]     fab_rsp_valid;
  wire [2047:0]  fab_rsp_data;
  wire [63:0]    fab_rsp_id;
  wire [7:0]     fab_rsp_last;
  wire [7:0]     pc_req_valid;
  wire [1023:0]  pc_req_data;
  wire [223:0]   pc_req_addr;
  wire [7:0]     pc_req_write;
  wire [127:0]   pc_req_strb;
  wire [7:0]     pc_req_last;
  wire [7:0]     pc_rsp_ready;
  wire           hreadyout;
  wire [31:0]    hrdata;
  wire           hresp;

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
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp)
  );

  // ahb-lite transfers; hreadyout is sampled in the low phase ahead of the edge that it qualifies
  int ahb_errors = 0;

  task automatic ahb_wait();
    bit ready;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = {20'd0, address};
    htrans = 2'b10;
    hwrite = 1'b1;
    ahb_wait();
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    if (hresp) begin
      ahb_errors++;
      $display("ahb write of %h to %h ended with ERROR", data, address);
    end
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = {20'd0, address};
    htrans = 2'b10;
    hwrite = 1'b0;
    ahb_wait();
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    data = hrdata;
    if (hresp) begin
      ahb_errors++;
      $display("ahb read of %h ended with ERROR", address);
    end
    @(posedge hclk);
  endtask

  // tap: tms and tdi change on the falling edge of tck, tdo is read on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [47:0] data_in, output logic [47:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // a fault in one macro's read data, placed by the check with a path that it writes for this build
  initial begin
    if ($test$plusargs("fault")) begin
      #1;
      `include "bist_fault.svh"
    end
  end

  initial begin
    logic [47:0] shifted;
    logic [31:0] word;
    bit unused;
    int polls;

    // every reset at its minimum length
    fork
      begin
        #1000;
        trst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
      begin
        repeat (64) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (400) @(posedge clk);

    // tap in run-test/idle, and its identification
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_ir(4'b0001);
    tap_shift_dr(32, '0, shifted);
    $display("idcode %h", shifted[31:0]);

    // software: flush every channel, then enable idle clock gating
    ahb_write(AddressFlush, 32'h000000ff);
    for (int i = 0; i < 200; i++) begin
      ahb_read(AddressFlush, word);
      if (word[7:0] == 8'h00) begin
        break;
      end
    end
    $display("flush %h", word[7:0]);
    ahb_write(AddressIdle, 32'h00000001);
    ahb_read(AddressIdle, word);
    $display("idle %h", word);
    repeat (100) @(posedge clk);
    ahb_read(AddressStatus, word);
    $display("status before bist %h", word);

    // bist_mode, then start, then poll the status until every channel is done
    tap_shift_ir(4'b0010);
    tap_shift_dr(2, 48'b01, shifted);
    tap_shift_dr(2, 48'b11, shifted);
    tap_shift_ir(4'b0011);
    polls = 0;
    do begin
      tap_shift_dr(48, '0, shifted);
      polls++;
    end while (shifted[7:0] != 8'hff && polls < PollLimit);
    $display("bist done %h fail %h polls %0d", shifted[7:0], shifted[47:8], polls);

    // end of bist
    tap_shift_ir(4'b0010);
    tap_shift_dr(2, 48'b00, shifted);
    tap_shift_dr(2, 48'b00, shifted);
    $display("bist_ctrl after end %b", shifted[1:0]);
    $display("ahb errors %0d", ahb_errors);
    $display("bist run finished");
    $finish;
  end

endmodule

module mce_top_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HalfPeriod = 5000;
  localparam int Chains = 218;

  // every root takes test_clk in shift, so the functional clocks stay low
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic test_clk = 1'b0;

  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // other inputs held idle
  logic          rst_n = 1'b1;
  logic          hresetn = 1'b1;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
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
  logic          hsel = 1'b0;
  logic [31:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [2:0]    hburst = 3'b000;
  logic [3:0]    hprot = 4'b0011;
  logic [31:0]   hwdata = '0;
  logic          hready = 1'b1;

  wire           tdo;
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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp)
  );

  // the tester changes the test controls only with the clocks stopped, and waits one test_clk period
  // before the next edge, which the flow's multicycle paths from these inputs rely on
  time control_changed = 0;
  always @(posedge scan_en or negedge scan_en or posedge test_mode or negedge test_mode) begin
    control_changed = $time;
  end
  always @(posedge clk) begin
    assert ($time == 0 || control_changed == 0 || $time - control_changed >= 2 * HalfPeriod)
      else $error("clk edge %0t ps after a change of scan_en or test_mode", $time - control_changed);
  end
  always @(posedge hclk) begin
    assert ($time == 0 || control_changed == 0 || $time - control_changed >= 2 * HalfPeriod)
      else $error("hclk edge %0t ps after a change of scan_en or test_mode", $time - control_changed);
  end
  always @(posedge tck) begin
    assert ($time == 0 || control_changed == 0 || $time - control_changed >= 2 * HalfPeriod)
      else $error("tck edge %0t ps after a change of scan_en or test_mode", $time - control_changed);
  end
  always @(posedge test_clk) begin
    assert ($time == 0 || control_changed == 0 || $time - control_changed >= 2 * HalfPeriod)
      else $error("test_clk edge %0t ps after a change of scan_en or test_mode", $time - control_changed);
  end

  // a new random bit on every chain each cycle; scan_out is read at the end of the low phase,
  // after the lockup latches have passed the last flops' values. scan_in changes 1 ps after the
  // falling edge, where the tap's tdo flop at the head of chain 192 samples it.
  int cycles = 1000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = Chains'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      #(HalfPeriod - 2);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #1 test_clk = 1'b1;
      #(HalfPeriod) test_clk = 1'b0;
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule

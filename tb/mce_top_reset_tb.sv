module mce_top_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CoreResetCycles = 64;
  localparam int AhbResetCycles = 2;
  localparam int TapResetPs = 1000;
  localparam int WatchCycles = 800;
  localparam int TckStartCycles = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b1;

  // tck stays stopped through trst_n and the first half of the watch, then runs at 50 MHz. It stops
  // high, because its step from unknown to 0 at time zero would already clock a falling-edge flop.
  bit tck_running = 1'b0;

  always #357 clk = ~clk;
  always #1000 hclk = ~hclk;
  always #10000 tck = tck_running ? ~tck : 1'b1;

  // inputs held idle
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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp)
  );

  // control outputs
  int unknown_ports = 0;
  bit flagged [string];

  task automatic note(input bit listing, input string name, input bit unknown, input int cycle);
    if (listing) begin
      $display("control %s", name);
    end else if (unknown && !flagged.exists(name)) begin
      flagged[name] = 1'b1;
      unknown_ports++;
      $display("unknown %s from cycle %0d after reset", name, cycle);
    end
  endtask

  task automatic sample(input bit listing, input int cycle);
    note(listing, "fab_req_ready", $isunknown(fab_req_ready), cycle);
    note(listing, "fab_rsp_valid", $isunknown(fab_rsp_valid), cycle);
    note(listing, "fab_rsp_last", $isunknown(fab_rsp_last), cycle);
    note(listing, "pc_req_valid", $isunknown(pc_req_valid), cycle);
    note(listing, "pc_req_write", $isunknown(pc_req_write), cycle);
    note(listing, "pc_req_last", $isunknown(pc_req_last), cycle);
    note(listing, "pc_rsp_ready", $isunknown(pc_rsp_ready), cycle);
    note(listing, "hreadyout", $isunknown(hreadyout), cycle);
    note(listing, "hresp", $isunknown(hresp), cycle);
    note(listing, "tdo", $isunknown(tdo), cycle);
  endtask

  // every reset at its minimum length from an unknown start: trst_n for 1 ns, hresetn over
  // two hclk edges, rst_n over 64 clk edges (longer than its four hclk cycles)
  initial begin
    sample(1'b1, 0);
    #(TapResetPs);
    trst_n = 1'b1;
  end

  initial begin
    repeat (AhbResetCycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  end

  initial begin
    repeat (CoreResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= WatchCycles; cycle++) begin
      @(negedge clk);
      sample(1'b0, cycle);
      if (cycle == TckStartCycles) begin
        tck_running = 1'b1;
      end
    end
    $display("reset_x mce_top: %0d cycles watched, %0d control ports unknown", WatchCycles, unknown_ports);
    $finish;
  end

endmodule

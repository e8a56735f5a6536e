module mce_bist_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,

  output logic         way0_bist_sel,
  output logic         way0_bist_req,
  output logic         way0_bist_we,
  output logic [7:0]   way0_bist_addr,
  output logic [63:0]  way0_bist_wdata,
  input  logic [63:0]  way0_rdata,

  output logic         way1_bist_sel,
  output logic         way1_bist_req,
  output logic         way1_bist_we,
  output logic [7:0]   way1_bist_addr,
  output logic [63:0]  way1_bist_wdata,
  input  logic [63:0]  way1_rdata,

  output logic         tag_bist_sel,
  output logic         tag_bist_req,
  output logic         tag_bist_we,
  output logic [7:0]   tag_bist_addr,
  output logic [63:0]  tag_bist_wdata,
  input  logic [63:0]  tag_rdata,

  output logic         write_staging_bist_sel,
  output logic         write_staging_bist_req,
  output logic         write_staging_bist_we,
  output logic [5:0]   write_staging_bist_addr,
  output logic [255:0] write_staging_bist_wdata,
  input  logic [255:0] write_staging_rdata,

  output logic         read_staging_bist_sel,
  output logic         read_staging_bist_req,
  output logic         read_staging_bist_we,
  output logic [5:0]   read_staging_bist_addr,
  output logic [255:0] read_staging_bist_wdata,
  input  logic [255:0] read_staging_rdata
);

  logic       mode_q;
  logic       start_q;
  logic       go;
  logic       go_q;
  logic       launch;
  logic       running;
  logic [4:0] select;

  // run control
  assign go = mode_q & start_q;
  assign launch = go & ~go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      start_q <= 1'b0;
      go_q <= 1'b0;
      select <= '0;
    end else begin
      mode_q <= bist_mode;
      start_q <= bist_start;
      go_q <= go;
      select <= {5{bist_mode}};
    end
  end

  assign way0_bist_sel = select[0];
  assign way1_bist_sel = select[1];
  assign tag_bist_sel = select[2];
  assign write_staging_bist_sel = select[3];
  assign read_staging_bist_sel = select[4];

  // sequencers
  logic       small_busy;
  logic       small_req;
  logic       small_we;
  logic [7:0] small_addr;
  logic       small_data;

  logic       large_busy;
  logic       large_req;
  logic       large_we;
  logic [5:0] large_addr;
  logic       large_data;

  mce_bist_march #(
    .ADDR_WIDTH (8)
  ) u_small_march (
    .clk   (clk),
    .rst_n (rst_n),
    .start (launch),
    .stop  (~go),
    .busy  (small_busy),
    .req   (small_req),
    .we    (small_we),
    .addr  (small_addr),
    .data  (small_data)
  );

  mce_bist_march #(
    .ADDR_WIDTH (6)
  ) u_large_march (
    .clk   (clk),
    .rst_n (rst_n),
    .start (launch),
    .stop  (~go),
    .busy  (large_busy),
    .req   (large_req),
    .we    (large_we),
    .addr  (large_addr),
    .data  (large_data)
  );

  assign way0_bist_req = small_req;
  assign way0_bist_we = small_we;
  assign way0_bist_addr = small_addr;
  assign way0_bist_wdata = {64{small_data}};
  assign way1_bist_req = small_req;
  assign way1_bist_we = small_we;
  assign way1_bist_addr = small_addr;
  assign way1_bist_wdata = {64{small_data}};
  assign tag_bist_req = small_req;
  assign tag_bist_we = small_we;
  assign tag_bist_addr = small_addr;
  assign tag_bist_wdata = {64{small_data}};
  assign write_staging_bist_req = large_req;
  assign write_staging_bist_we = large_we;
  assign write_staging_bist_addr = large_addr;
  assign write_staging_bist_wdata = {256{large_data}};
  assign read_staging_bist_req = large_req;
  assign read_staging_bist_we = large_we;
  assign read_staging_bist_addr = large_addr;
  assign read_staging_bist_wdata = {256{large_data}};

  // expected data, aligned with the capture registers three cycles after the request
  logic [3:1] small_check;
  logic [3:1] small_expect;
  logic [3:1] large_check;
  logic [3:1] large_expect;

  always_ff @(posedge clk) begin
    if (!rst_n || !go) begin
      small_check <= '0;
      large_check <= '0;
    end else begin
      small_check <= {small_check[2:1], small_req & ~small_we};
      large_check <= {large_check[2:1], large_req & ~large_we};
    end
  end

  always_ff @(posedge clk) begin
    small_expect <= {small_expect[2:1], small_data};
    large_expect <= {large_expect[2:1], large_data};
  end

  // reduce each 16-bit group to any-one and all-ones, then pick by the expected value a cycle later
  logic [3:0]  way0_any;
  logic [3:0]  way0_all;
  logic [3:0]  way1_any;
  logic [3:0]  way1_all;
  logic [3:0]  tag_any;
  logic [3:0]  tag_all;
  logic [15:0] write_staging_any;
  logic [15:0] write_staging_all;
  logic [15:0] read_staging_any;
  logic [15:0] read_staging_all;
  logic        small_compared;
  logic        large_compared;
  logic        small_compared_expect;
  logic        large_compared_expect;

  always_ff @(posedge clk) begin
    if (small_check[3]) begin
      for (int g = 0; g < 4; g++) begin
        way0_any[g] <= |way0_rdata[16*g +: 16];
        way0_all[g] <= &way0_rdata[16*g +: 16];
        way1_any[g] <= |way1_rdata[16*g +: 16];
        way1_all[g] <= &way1_rdata[16*g +: 16];
        tag_any[g] <= |tag_rdata[16*g +: 16];
        tag_all[g] <= &tag_rdata[16*g +: 16];
      end
      small_compared_expect <= small_expect[3];
    end
    if (large_check[3]) begin
      for (int g = 0; g < 16; g++) begin
        write_staging_any[g] <= |write_staging_rdata[16*g +: 16];
        write_staging_all[g] <= &write_staging_rdata[16*g +: 16];
        read_staging_any[g] <= |read_staging_rdata[16*g +: 16];
        read_staging_all[g] <= &read_staging_rdata[16*g +: 16];
      end
      large_compared_expect <= large_expect[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !go) begin
      small_compared <= 1'b0;
      large_compared <= 1'b0;
    end else begin
      small_compared <= small_check[3];
      large_compared <= large_check[3];
    end
  end

  logic [4:0] mismatch;

  assign mismatch[0] = small_compared & (small_compared_expect ? ~(&way0_all) : (|way0_any));
  assign mismatch[1] = small_compared & (small_compared_expect ? ~(&way1_all) : (|way1_any));
  assign mismatch[2] = small_compared & (small_compared_expect ? ~(&tag_all) : (|tag_any));
  assign mismatch[3] = large_compared & (large_compared_expect ? ~(&write_staging_all) : (|write_staging_any));
  assign mismatch[4] = large_compared & (large_compared_expect ? ~(&read_staging_all) : (|read_staging_any));

  // sticky fail bits, cleared when a run starts
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // done once both sequencers and the compare pipeline have drained
  logic drained;

  assign drained = ~small_busy & ~large_busy & ~small_req & ~large_req & ~(|small_check) & ~(|large_check) & ~small_compared & ~large_compared;

  always_ff @(posedge clk) begin
    if (!rst_n || !go) begin
      running <= 1'b0;
      bist_done <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
      bist_done <= 1'b0;
    end else if (running && drained) begin
      running <= 1'b0;
      bist_done <= 1'b1;
    end
  end

endmodule

module mce_sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        select_req;
  logic        select_we;
  logic [7:0]  select_addr;
  logic [63:0] select_wdata;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_issued;

  // bist multiplexer ahead of the input register
  assign select_req = bist_sel ? bist_req : req;
  assign select_we = bist_sel ? bist_we : we;
  assign select_addr = bist_sel ? bist_addr : addr;
  assign select_wdata = bist_sel ? bist_wdata : wdata;

  // input register at the macro pins
  always_ff @(posedge clk) begin
    macro_ce <= select_req;
    if (select_req) begin
      macro_we <= select_we;
      macro_addr <= select_addr;
      macro_wdata <= select_wdata;
    end
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // read data capture
  always_ff @(posedge clk) begin
    read_issued <= macro_ce & ~macro_we;
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule

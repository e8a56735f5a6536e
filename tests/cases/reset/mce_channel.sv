// partition stand-in whose busy flag has no reset; every other control output is reset
module mce_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [255:0] fab_req_data,
  input  logic [25:0]  fab_req_addr,
  input  logic         fab_req_write,
  input  logic [7:0]   fab_req_id,
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [255:0] fab_rsp_data,
  output logic [7:0]   fab_rsp_id,
  output logic         fab_rsp_last,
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
  input  logic         cfg_compress,
  input  logic [8:0]   cfg_meta_base,
  input  logic         cfg_flush,
  output logic         sts_flush_done,
  output logic         sts_read_line,
  output logic         sts_write_line,
  output logic         sts_raw_line,
  output logic         sts_meta_miss,
  output logic         busy,
  input  logic         clk_en,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic [13:0] control_q;
  logic        busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= {cfg_flush, bist_start, bist_mode, clk_en, cfg_compress, pc_rsp_valid, pc_rsp_last,
                    pc_req_ready, fab_req_valid, fab_req_write, fab_rsp_ready, test_mode, scan_en, ^cfg_meta_base};
    end
  end

  // the fault: no reset branch
  always_ff @(posedge clk) begin
    busy_q <= busy_q | fab_req_valid;
  end

  assign {fab_req_ready, fab_rsp_valid, fab_rsp_last, pc_req_valid, pc_req_write, pc_req_last, pc_rsp_ready,
          sts_flush_done, sts_read_line, sts_write_line, sts_raw_line, sts_meta_miss, bist_done, bist_fail[0]} = control_q;
  assign bist_fail[4:1] = '0;
  assign busy = busy_q;
  assign fab_rsp_data = {fab_req_data[255:26], fab_req_addr};
  assign fab_rsp_id = fab_req_id;
  assign pc_req_data = pc_rsp_data;
  assign pc_req_addr = '0;
  assign pc_req_strb = '0;
  assign scan_out = scan_in;

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic [255:0] stuck_mask;

  // a write returns the old word on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // fault injection: +mem_fault=SCOPE +mem_fault_bit=N makes read data bit N stick at 1 in the
  // instance whose path contains SCOPE, escaped netlist names included
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    return plain;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string scope;
    string path;
    int fault_bit;
    stuck_mask = '0;
    if ($value$plusargs("mem_fault=%s", scope)) begin
      path = plain_path($sformatf("%m"));
      if (contains(path, scope)) begin
        if (!$value$plusargs("mem_fault_bit=%d", fault_bit))
          fault_bit = 0;
        stuck_mask[fault_bit[7:0]] = 1'b1;
        $display("memory fault: %s read data bit %0d stuck at 1", path, fault_bit[7:0]);
      end
    end
  end

endmodule

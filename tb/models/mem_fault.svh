  // +mem_fault=SCOPE[,SCOPE...] +mem_fault_bit=N makes read data bit N stick at 1 in every instance
  // whose path contains one of the scopes, escaped netlist names included
  logic [$bits(rd_out)-1:0] stuck_mask;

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

  function automatic bit named(string path, string scopes);
    int start;
    start = 0;
    for (int i = 0; i <= scopes.len(); i++)
      if (i == scopes.len() || scopes[i] == ",") begin
        if (contains(path, scopes.substr(start, i - 1)))
          return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  initial begin
    string scopes;
    string path;
    int fault_bit;
    stuck_mask = '0;
    if ($value$plusargs("mem_fault=%s", scopes)) begin
      path = plain_path($sformatf("%m"));
      if (named(path, scopes)) begin
        if (!$value$plusargs("mem_fault_bit=%d", fault_bit))
          fault_bit = 0;
        if (fault_bit < 0 || fault_bit >= $bits(rd_out))
          $error("memory fault: %s has no read data bit %0d, its words are %0d bits", path, fault_bit, $bits(rd_out));
        else begin
          stuck_mask[fault_bit] = 1'b1;
          $display("memory fault: %s read data bit %0d stuck at 1", path, fault_bit);
        end
      end
    end
  end

module mce_link_slice_reference #(
  parameter int WIDTH = 32,
  parameter int CONTROL = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             block,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             occupied
);

  localparam int PAYLOAD = WIDTH - CONTROL;

  logic [1:0]         count_q;
  logic [1:0]         count_d;
  logic               write_entry_q;
  logic               read_entry_q;
  logic [CONTROL-1:0] control_q [2];
  logic [PAYLOAD-1:0] payload_q [2];
  logic               in_ready_q;
  logic               out_valid_q;
  logic               take;
  logic               give;
  logic               full;

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign take = in_valid & in_ready_q;
  assign give = out_valid_q & out_ready;
  assign full = count_q[1];
  assign out_data = {control_q[read_entry_q], payload_q[read_entry_q]};
  assign occupied = |count_q;

  // entries in arrival order; ready is registered, so a beat is taken only while an entry is free
  always_comb begin
    count_d = count_q;
    if (take && !give) begin
      count_d = count_q + 2'd1;
    end else if (give && !take) begin
      count_d = count_q - 2'd1;
    end
  end

  // Ready and valid stay low for one cycle after hold falls. They also fall at the edge after block rises,
  // which is the last edge before the slice's gate closes, and stay low until the clock runs again, because
  // the stopped registers keep that value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_entry_q <= 1'b0;
      read_entry_q <= 1'b0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      count_q <= count_d;
      write_entry_q <= write_entry_q ^ take;
      read_entry_q <= read_entry_q ^ give;
      in_ready_q <= ~count_d[1] & ~hold & ~block;
      out_valid_q <= (|count_d) & ~hold & ~block;
    end
  end

  // The free entry loads every cycle, so that neither link's valid nor ready reaches an enable: the
  // ports' budgets leave no room for hold delay ahead of a few hundred enables. The top CONTROL bits of
  // a beat (last, write) are control outputs, so they are reset.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_q[entry] <= '0;
      end else if (!full && write_entry_q == entry[0]) begin
        control_q[entry] <= in_data[WIDTH-1 -: CONTROL];
      end
    end

    always_ff @(posedge clk) begin
      if (!full && write_entry_q == entry[0]) begin
        payload_q[entry] <= in_data[PAYLOAD-1:0];
      end
    end

  end

endmodule

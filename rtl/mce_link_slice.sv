module mce_link_slice #(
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

  logic               main_valid_q;
  logic               spare_valid_q;
  logic [CONTROL-1:0] main_control_q;
  logic [PAYLOAD-1:0] main_payload_q;
  logic [WIDTH-1:0]   spare_data_q;
  logic [WIDTH-1:0]   main_data_d;
  logic               in_ready_q;
  logic               out_valid_q;
  logic               take;
  logic               give;
  logic               main_free;
  logic               main_valid_d;
  logic               spare_valid_d;

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign take = in_valid & in_ready_q;
  assign give = out_valid_q & out_ready;
  assign main_free = ~main_valid_q | give;
  assign main_data_d = spare_valid_q ? spare_data_q : in_data;
  assign out_data = {main_control_q, main_payload_q};
  assign occupied = main_valid_q;

  // next state; ready is registered, so the spare entry is empty whenever a beat is taken
  always_comb begin
    main_valid_d = main_valid_q;
    spare_valid_d = spare_valid_q;
    if (main_free) begin
      main_valid_d = spare_valid_q | take;
      spare_valid_d = 1'b0;
    end else if (take) begin
      spare_valid_d = 1'b1;
    end
  end

  // Ready and valid stay low for one cycle after hold falls. They also fall at the edge after block rises,
  // which is the last edge before the slice's gate closes, and stay low until the clock runs again, because
  // the stopped registers keep that value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      spare_valid_q <= spare_valid_d;
      in_ready_q <= ~spare_valid_d & ~hold & ~block;
      out_valid_q <= main_valid_d & ~hold & ~block;
    end
  end

  // the top CONTROL bits of a beat (last, write) are control outputs, so they are reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_control_q <= '0;
    end else if (main_free) begin
      main_control_q <= main_data_d[WIDTH-1 -: CONTROL];
    end
  end

  // payload, loaded while empty so that in_valid reaches no enable
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_payload_q <= main_data_d[PAYLOAD-1:0];
    end
    if (!spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

endmodule

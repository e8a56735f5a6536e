module mce_bist_march #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  stop,
  output logic                  busy,
  output logic                  req,
  output logic                  we,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  data
);

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LastElement = 3'd5;

  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  write_half;

  logic                  pair;
  logic                  descending;
  logic                  address_last;
  logic                  op_write;
  logic                  write_value;
  logic                  read_value;
  logic                  next_descending;

  // current operation
  assign pair = (element != 3'd0) && (element != LastElement);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign address_last = descending ? (address == '0) : (&address);
  assign op_write = (element == 3'd0) || write_half;
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      busy <= 1'b0;
      element <= 3'd0;
      address <= '0;
      write_half <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      element <= 3'd0;
      address <= '0;
      write_half <= 1'b0;
    end else if (busy) begin
      if (pair && !write_half) begin
        write_half <= 1'b1;
      end else begin
        write_half <= 1'b0;
        if (address_last) begin
          if (element == LastElement) begin
            busy <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= next_descending ? '1 : '0;
          end
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // access register
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      req <= 1'b0;
    end else begin
      req <= busy && !start;
    end
  end

  always_ff @(posedge clk) begin
    we <= op_write;
    addr <= address;
    data <= op_write ? write_value : read_value;
  end

endmodule

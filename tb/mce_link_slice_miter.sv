module mce_link_slice_miter #(
  parameter int WIDTH = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic             hold,
  input logic             block,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             out_ready
);

  // one reference and the four variants for each control width; index 0 is the reference
  logic             in_ready [2][5];
  logic             out_valid [2][5];
  logic [WIDTH-1:0] out_data [2][5];
  logic             occupied [2][5];

  for (genvar control = 1; control <= 2; control++) begin : g_control

    mce_link_slice_reference #(
      .WIDTH   (WIDTH),
      .CONTROL (control)
    ) u_reference (
      .clk       (clk),
      .rst_n     (rst_n),
      .hold      (hold),
      .block     (block),
      .in_valid  (in_valid),
      .in_ready  (in_ready[control-1][0]),
      .in_data   (in_data),
      .out_valid (out_valid[control-1][0]),
      .out_ready (out_ready),
      .out_data  (out_data[control-1][0]),
      .occupied  (occupied[control-1][0])
    );

    for (genvar bare = 0; bare < 4; bare++) begin : g_variant

      mce_link_slice #(
        .WIDTH      (WIDTH),
        .CONTROL    (control),
        .BARE_INPUT (bare[0]),
        .BARE_READY (bare[1])
      ) u_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (hold),
        .block     (block),
        .in_valid  (in_valid),
        .in_ready  (in_ready[control-1][bare+1]),
        .in_data   (in_data),
        .out_valid (out_valid[control-1][bare+1]),
        .out_ready (out_ready),
        .out_data  (out_data[control-1][bare+1]),
        .occupied  (occupied[control-1][bare+1])
      );

    end

  end

  // Registers start anywhere, so two reset cycles come first: the first clears the handshake, the second
  // loads the first entry in every slice. From then on every output must agree with the reference.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age != 2'd2) begin
      assume (!rst_n);
    end
  end

  for (genvar control = 0; control < 2; control++) begin : g_check
    for (genvar variant = 1; variant < 5; variant++) begin : g_variant
      always_comb begin
        if (age == 2'd2) begin
          assert (in_ready[control][variant] == in_ready[control][0]);
          assert (out_valid[control][variant] == out_valid[control][0]);
          assert (out_data[control][variant] == out_data[control][0]);
          assert (occupied[control][variant] == occupied[control][0]);
        end
      end
    end
  end

endmodule

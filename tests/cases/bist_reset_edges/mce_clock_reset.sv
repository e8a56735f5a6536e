module mce_clock_reset #(
  parameter int CHANNELS = 8
) (
  input  logic                  core_clock,
  input  logic                  hclk,
  input  logic                  tck,
  input  logic                  test_clk,
  input  logic                  test_mode,
  output logic                  ahb_clock,
  output logic                  tap_clock,

  input  logic                  rst_n,
  input  logic                  hresetn,
  output logic                  core_reset_n,
  output logic [CHANNELS-1:0]   station_reset_n,
  output logic [CHANNELS-1:0]   channel_reset_n,
  output logic [CHANNELS-1:0]   channel_hold,
  output logic [CHANNELS-1:0]   channel_bist_mode,
  output logic [CHANNELS-1:0]   channel_bist_start,

  output logic                  core_in_reset_ahb,
  input  logic                  access_request,
  input  logic [9:0]            access_address,
  input  logic                  access_write,
  input  logic [31:0]           access_data,
  output logic                  access_acknowledge,
  output logic [31:0]           access_response_data,
  output logic                  access_response_error,

  output logic                  command_valid,
  output logic [9:0]            command_address,
  output logic                  command_write,
  output logic [31:0]           command_data,
  input  logic                  command_acknowledge,
  input  logic [31:0]           command_response_data,
  input  logic                  command_response_error,

  input  logic                  bist_mode_tck,
  input  logic                  bist_start_tck,
  input  logic [CHANNELS-1:0]   channel_bist_done,
  output logic [CHANNELS-1:0]   bist_done_tck
);

  // hclk and tck roots; the core root stands at the clk pin and reaches this unit as a leaf
  mce_clock_mux u_ahb_clock_mux (
    .functional_clock (hclk),
    .test_clock       (test_clk),
    .select_test      (test_mode),
    .clock_out        (ahb_clock)
  );

  mce_clock_mux u_tap_clock_mux (
    .functional_clock (tck),
    .test_clock       (test_clk),
    .select_test      (test_mode),
    .clock_out        (tap_clock)
  );

  // core reset and bist control into clk
  logic       core_reset_n_sync;
  logic [1:0] bist_control_sync;
  logic       core_reset_n_q;
  logic       bist_mode_q;
  logic       bist_start_q;

  mce_sync u_core_reset_sync (
    .clk      (core_clock),
    .data_in  (rst_n),
    .data_out (core_reset_n_sync)
  );

  mce_sync #(
    .WIDTH (2)
  ) u_bist_control_sync (
    .clk      (core_clock),
    .data_in  ({bist_start_tck, bist_mode_tck}),
    .data_out (bist_control_sync)
  );

  always_ff @(posedge core_clock) begin
    core_reset_n_q <= core_reset_n_sync;
    bist_mode_q <= bist_control_sync[0];
    bist_start_q <= bist_control_sync[1];
  end

  assign core_reset_n = core_reset_n_q;

  // The reset pipeline follows the register bus, east past the even channels and back past the odd ones,
  // so a register access launched after reset always runs behind the end of the reset.
  logic [CHANNELS-1:0] reset_chain_q;
  logic [CHANNELS-1:0] bist_mode_chain_q;
  logic [CHANNELS-1:0] bist_start_chain_q;
  logic [CHANNELS-1:0] reset_chain_in;
  logic [CHANNELS-1:0] bist_mode_chain_in;
  logic [CHANNELS-1:0] bist_start_chain_in;

  assign reset_chain_in = {reset_chain_q[CHANNELS-2:0], core_reset_n_q};
  assign bist_mode_chain_in = {bist_mode_chain_q[CHANNELS-2:0], bist_mode_q};
  assign bist_start_chain_in = {bist_start_chain_q[CHANNELS-2:0], bist_start_q};

  always_ff @(posedge core_clock) begin
    reset_chain_q <= reset_chain_in;
    bist_mode_chain_q <= bist_mode_chain_in;
    bist_start_chain_q <= bist_start_chain_in;
  end

  for (genvar s = 0; s < CHANNELS; s++) begin : stage
    localparam int Channel = (2 * s < CHANNELS) ? 2 * s : 2 * (CHANNELS - 1 - s) + 1;

    logic partition_reset_n_q;
    logic partition_bist_mode_q;
    logic partition_bist_start_q;
    logic hold_q;

    // the hold register looks one stage ahead, so slice ready falls the cycle the partition reset starts
    always_ff @(posedge core_clock) begin
      partition_reset_n_q <= reset_chain_q[s];
      partition_bist_mode_q <= bist_mode_chain_q[s];
      partition_bist_start_q <= bist_start_chain_q[s];
      hold_q <= ~reset_chain_in[s] | bist_mode_chain_in[s] | ~reset_chain_q[s] | bist_mode_chain_q[s];
    end

    assign station_reset_n[Channel] = reset_chain_q[s];
    assign channel_reset_n[Channel] = partition_reset_n_q;
    assign channel_bist_mode[Channel] = partition_bist_mode_q;
    assign channel_bist_start[Channel] = partition_bist_start_q;
    assign channel_hold[Channel] = hold_q;
  end

  // register access, ahb-lite side to clk
  logic        request_sync;
  logic        ahb_reset_n_sync;
  logic        command_valid_q;
  logic [9:0]  command_address_q;
  logic        command_write_q;
  logic [31:0] command_data_q;
  logic        command_capture;

  mce_sync u_request_sync (
    .clk      (core_clock),
    .data_in  (access_request),
    .data_out (request_sync)
  );

  // hresetn crosses from an hclk register, so its port budget stays out of the crossing's bound
  logic ahb_reset_n_q;

  always_ff @(posedge ahb_clock) begin
    ahb_reset_n_q <= hresetn;
  end

  mce_sync u_ahb_reset_sync (
    .clk      (core_clock),
    .data_in  (ahb_reset_n_q),
    .data_out (ahb_reset_n_sync)
  );

  always_ff @(posedge core_clock) begin
    if (!core_reset_n_q) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= request_sync & ahb_reset_n_sync;
    end
  end

  // address and data are held on hclk while the request is up
  assign command_capture = core_reset_n_q & ahb_reset_n_sync & request_sync & ~command_valid_q;

  always_ff @(posedge core_clock) begin
    if (command_capture) begin
      command_address_q <= access_address;
      command_write_q <= access_write;
      command_data_q <= access_data;
    end
  end

  assign command_valid = command_valid_q;
  assign command_address = command_address_q;
  assign command_write = command_write_q;
  assign command_data = command_data_q;

  // register access, clk back to ahb-lite
  logic        acknowledge_sync;
  logic        core_reset_n_ahb;
  logic        access_acknowledge_q;
  logic [31:0] access_response_data_q;
  logic        access_response_error_q;

  mce_sync u_acknowledge_sync (
    .clk      (ahb_clock),
    .data_in  (command_acknowledge),
    .data_out (acknowledge_sync)
  );

  mce_sync u_core_reset_ahb_sync (
    .clk      (ahb_clock),
    .data_in  (core_reset_n_q),
    .data_out (core_reset_n_ahb)
  );

  always_ff @(posedge ahb_clock) begin
    if (!hresetn) begin
      access_acknowledge_q <= 1'b0;
    end else begin
      access_acknowledge_q <= acknowledge_sync;
    end
  end

  // response words are held on clk while the acknowledge is up
  always_ff @(posedge ahb_clock) begin
    if (acknowledge_sync && !access_acknowledge_q) begin
      access_response_data_q <= command_response_data;
      access_response_error_q <= command_response_error;
    end
  end

  assign core_in_reset_ahb = ~core_reset_n_ahb;
  assign access_acknowledge = access_acknowledge_q;
  assign access_response_data = access_response_data_q;
  assign access_response_error = access_response_error_q;

  // done leaves a register in each partition, and the fail bits are captured in tck once their done is seen
  mce_sync #(
    .WIDTH (CHANNELS)
  ) u_bist_done_sync (
    .clk      (tap_clock),
    .data_in  (channel_bist_done),
    .data_out (bist_done_tck)
  );

endmodule

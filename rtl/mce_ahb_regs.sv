module mce_ahb_regs #(
  parameter int CHANNELS = 8
) (
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:2]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,

  input  logic                  core_in_reset,
  output logic                  access_request,
  output logic [9:0]            access_address,
  output logic                  access_write,
  output logic [31:0]           access_data,
  input  logic                  access_acknowledge,
  input  logic [31:0]           access_response_data,
  input  logic                  access_response_error,

  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  command_valid,
  input  logic [9:0]            command_address,
  input  logic                  command_write,
  input  logic [31:0]           command_data,
  output logic                  command_acknowledge,
  output logic [31:0]           command_response_data,
  output logic                  command_response_error,

  input  logic [CHANNELS-1:0]   station_reset_n,
  output logic [CHANNELS-1:0]   cfg_compress,
  output logic [9*CHANNELS-1:0] cfg_meta_base,
  output logic [CHANNELS-1:0]   cfg_flush,
  input  logic [CHANNELS-1:0]   sts_flush_done,
  input  logic [CHANNELS-1:0]   sts_read_line,
  input  logic [CHANNELS-1:0]   sts_write_line,
  input  logic [CHANNELS-1:0]   sts_raw_line,
  input  logic [CHANNELS-1:0]   sts_meta_miss,
  input  logic [CHANNELS-1:0]   busy,
  input  logic [CHANNELS-1:0]   clock_running,
  input  logic [CHANNELS-1:0]   clock_ran,
  output logic [CHANNELS-1:0]   flush_pending,
  output logic [CHANNELS-1:0]   idle_enable,
  output logic [8*CHANNELS-1:0] idle_cycles
);

  localparam logic [31:0] IdValue = 32'h4d434531;

  // address decode on hclk
  logic sample;
  logic word_size;
  logic select_id;
  logic select_core;

  assign sample = hsel & hready & (htrans == 2'b10 || htrans == 2'b11);
  assign word_size = hsize == 3'b010;
  assign select_id = haddr == 10'h000;
  assign select_core = (haddr >= 10'h001 && haddr <= 10'h004)
                     || (haddr >= 10'h010 && haddr <= 10'h017)
                     || (haddr >= 10'h040 && haddr <= 10'h05f);

  // ahb-lite transfer control
  typedef enum logic [2:0] {
    Idle,
    Capture,
    Drain,
    Wait,
    Error
  } ahb_state_t;

  ahb_state_t  state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        access_request_q;
  logic [9:0]  access_address_q;
  logic        access_write_q;
  logic [31:0] access_data_q;
  logic [2:0]  settle_q;
  logic        settled;

  // a request is raised no earlier than the third cycle after hresetn, so an acknowledge
  // left over from an access cut by that reset has fallen before the new request looks for one
  assign settled = settle_q[2];

  // the access words keep their value through hresetn, because clk can take them after the reset has
  // cleared the request, and the next access loads them only once the reset has ended
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= Idle;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      access_request_q <= 1'b0;
      settle_q <= 3'd0;
    end else begin
      settle_q <= {settle_q[1:0], 1'b1};
      case (state)
        Idle: begin
          hresp_q <= 1'b0;
          if (sample) begin
            if (!word_size || core_in_reset || !(select_id || select_core)) begin
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
              state <= Error;
            end else if (select_id) begin
              hrdata_q <= IdValue;
            end else begin
              hreadyout_q <= 1'b0;
              access_address_q <= haddr;
              access_write_q <= hwrite;
              state <= Capture;
            end
          end
        end
        Capture: begin
          access_data_q <= access_write_q ? hwdata : 32'd0;
          if (core_in_reset) begin
            hresp_q <= 1'b1;
            state <= Error;
          end else if (!access_acknowledge && settled) begin
            access_request_q <= 1'b1;
            state <= Wait;
          end else begin
            state <= Drain;
          end
        end
        Drain: begin
          if (core_in_reset) begin
            hresp_q <= 1'b1;
            state <= Error;
          end else if (!access_acknowledge && settled) begin
            access_request_q <= 1'b1;
            state <= Wait;
          end
        end
        Wait: begin
          if (access_acknowledge) begin
            access_request_q <= 1'b0;
            hrdata_q <= access_write_q ? 32'd0 : access_response_data;
            if (access_response_error) begin
              hresp_q <= 1'b1;
              state <= Error;
            end else begin
              hreadyout_q <= 1'b1;
              state <= Idle;
            end
          end else if (core_in_reset) begin
            access_request_q <= 1'b0;
            hresp_q <= 1'b1;
            state <= Error;
          end
        end
        Error: begin
          hreadyout_q <= 1'b1;
          state <= Idle;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign access_request = access_request_q;
  assign access_address = access_address_q;
  assign access_write = access_write_q;
  assign access_data = access_data_q;

  // register bus master on clk, which acknowledges no request withdrawn by hresetn
  typedef enum logic [1:0] {
    Ready,
    Walk,
    Hold
  } core_state_t;

  core_state_t core_state;
  logic        launch_q;
  logic        withdrawn_q;
  logic        command_acknowledge_q;
  logic [31:0] command_response_data_q;
  logic        command_response_error_q;
  logic        return_valid;
  logic [31:0] return_data;
  logic        return_error;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_state <= Hold;
      launch_q <= 1'b0;
      withdrawn_q <= 1'b0;
      command_acknowledge_q <= 1'b0;
    end else begin
      launch_q <= 1'b0;
      case (core_state)
        Ready: begin
          if (command_valid) begin
            launch_q <= 1'b1;
            withdrawn_q <= 1'b0;
            core_state <= Walk;
          end
        end
        Walk: begin
          if (return_valid) begin
            if (withdrawn_q || !command_valid) begin
              core_state <= Ready;
            end else begin
              command_acknowledge_q <= 1'b1;
              core_state <= Hold;
            end
          end else if (!command_valid) begin
            withdrawn_q <= 1'b1;
          end
        end
        Hold: begin
          if (!command_valid) begin
            command_acknowledge_q <= 1'b0;
            core_state <= Ready;
          end
        end
        default: begin
          core_state <= Hold;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == Walk && return_valid) begin
      command_response_data_q <= return_data;
      command_response_error_q <= return_error;
    end
  end

  assign command_acknowledge = command_acknowledge_q;
  assign command_response_data = command_response_data_q;
  assign command_response_error = command_response_error_q;

  // The register bus runs east through the even channels' stations and back west through the odd ones,
  // so every stage beside a partition does useful work and the word ends beside the west column.
  logic [CHANNELS:0]       bus_valid;
  logic [32*CHANNELS+31:0] bus_data;
  logic [CHANNELS:0]       bus_error;

  // the last station's address and direction go no further
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS:0]       bus_write;
  logic [10*CHANNELS+9:0]  bus_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bus_valid[0] = launch_q;
  assign bus_write[0] = command_write;
  assign bus_address[9:0] = command_address;
  assign bus_data[31:0] = command_data;
  assign bus_error[0] = 1'b0;

  assign return_valid = bus_valid[CHANNELS];
  assign return_data = bus_data[32*CHANNELS +: 32];
  assign return_error = bus_error[CHANNELS];

  for (genvar s = 0; s < CHANNELS; s++) begin : station
    localparam int Channel = (2 * s < CHANNELS) ? 2 * s : 2 * (CHANNELS - 1 - s) + 1;

    mce_channel_registers #(
      .CHANNEL (Channel)
    ) u_channel_registers (
      .clk                 (clk),
      .rst_n               (station_reset_n[Channel]),
      .request_valid_in    (bus_valid[s]),
      .request_write_in    (bus_write[s]),
      .request_address_in  (bus_address[10*s +: 10]),
      .request_data_in     (bus_data[32*s +: 32]),
      .request_error_in    (bus_error[s]),
      .request_valid_out   (bus_valid[s+1]),
      .request_write_out   (bus_write[s+1]),
      .request_address_out (bus_address[10*(s+1) +: 10]),
      .request_data_out    (bus_data[32*(s+1) +: 32]),
      .request_error_out   (bus_error[s+1]),
      .cfg_compress        (cfg_compress[Channel]),
      .cfg_meta_base       (cfg_meta_base[9*Channel +: 9]),
      .cfg_flush           (cfg_flush[Channel]),
      .sts_flush_done      (sts_flush_done[Channel]),
      .flush_pending       (flush_pending[Channel]),
      .idle_enable         (idle_enable[Channel]),
      .idle_cycles         (idle_cycles[8*Channel +: 8]),
      .sts_read_line       (sts_read_line[Channel]),
      .sts_write_line      (sts_write_line[Channel]),
      .sts_raw_line        (sts_raw_line[Channel]),
      .sts_meta_miss       (sts_meta_miss[Channel]),
      .busy                (busy[Channel]),
      .clock_running       (clock_running[Channel]),
      .clock_ran           (clock_ran[Channel])
    );
  end

endmodule

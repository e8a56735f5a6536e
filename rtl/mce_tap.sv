module mce_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  output logic [1:0]  bist_ctrl,
  input  logic [47:0] bist_status
);

  typedef enum logic [3:0] {
    TestLogicReset = 4'hf,
    RunTestIdle    = 4'hc,
    SelectDrScan   = 4'h7,
    CaptureDr      = 4'h6,
    ShiftDr        = 4'h2,
    Exit1Dr        = 4'h1,
    PauseDr        = 4'h3,
    Exit2Dr        = 4'h0,
    UpdateDr       = 4'h5,
    SelectIrScan   = 4'h4,
    CaptureIr      = 4'he,
    ShiftIr        = 4'ha,
    Exit1Ir        = 4'h9,
    PauseIr        = 4'hb,
    Exit2Ir        = 4'h8,
    UpdateIr       = 4'hd
  } tap_state_t;

  localparam logic [3:0]  IrIdcode     = 4'b0001;
  localparam logic [3:0]  IrBistCtrl   = 4'b0010;
  localparam logic [3:0]  IrBistStatus = 4'b0011;
  localparam logic [3:0]  IrCapture    = 4'b0101;
  localparam logic [31:0] IdcodeValue  = 32'h14d43001;

  // trst_n is held inactive in the scan modes
  logic tap_reset_n;

  assign tap_reset_n = trst_n | test_mode;

  // asynchronously reset registers: state, instruction, bist control
  localparam int AsyncBits = 10;
  localparam logic [AsyncBits-1:0] AsyncResetValue = {2'b00, IrIdcode, TestLogicReset};

  tap_state_t           state;
  tap_state_t           state_next;
  logic [3:0]           instruction;
  logic [3:0]           instruction_next;
  logic [1:0]           bist_ctrl_next;
  logic [AsyncBits-1:0] async_d;
  logic [AsyncBits-1:0] async_q;
  logic [AsyncBits:0]   async_chain;
  logic                 tdo_next;

  assign async_d = {bist_ctrl_next, instruction_next, state_next};
  assign state = tap_state_t'(async_q[3:0]);
  assign instruction = async_q[7:4];
  assign bist_ctrl = async_q[9:8];

  // The tdo flop is reset with the rest, so that tdo is low with tck stopped. It is clocked on the
  // falling edge and leads the chain, so that its capture still shifts out ahead of the rising-edge
  // flops behind it.
  mce_async_flop u_tdo_flop (
    .clk     (~tck),
    .reset_n (tap_reset_n),
    .set_n   (1'b1),
    .d       (tdo_next),
    .q       (tdo),
    .scan_en (scan_en),
    .scan_in (scan_in)
  );

  assign async_chain[0] = tdo;

  for (genvar i = 0; i < AsyncBits; i++) begin : g_async
    mce_async_flop u_flop (
      .clk     (tck),
      .reset_n (AsyncResetValue[i] ? 1'b1 : tap_reset_n),
      .set_n   (AsyncResetValue[i] ? tap_reset_n : 1'b1),
      .d       (async_d[i]),
      .q       (async_q[i]),
      .scan_en (scan_en),
      .scan_in (async_chain[i])
    );
    assign async_chain[i+1] = async_q[i];
  end

  assign scan_out = async_chain[AsyncBits];

  // state transitions
  always_comb begin
    case (state)
      TestLogicReset: state_next = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    state_next = tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   state_next = tms ? SelectIrScan : CaptureDr;
      CaptureDr:      state_next = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        state_next = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        state_next = tms ? UpdateDr : PauseDr;
      PauseDr:        state_next = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        state_next = tms ? UpdateDr : ShiftDr;
      UpdateDr:       state_next = tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   state_next = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      state_next = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        state_next = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        state_next = tms ? UpdateIr : PauseIr;
      PauseIr:        state_next = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        state_next = tms ? UpdateIr : ShiftIr;
      UpdateIr:       state_next = tms ? SelectDrScan : RunTestIdle;
      default:        state_next = TestLogicReset;
    endcase
  end

  // instruction register
  logic [3:0] instruction_shift;

  always_ff @(posedge tck) begin
    if (state == CaptureIr) begin
      instruction_shift <= IrCapture;
    end else if (state == ShiftIr) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_comb begin
    if (state == TestLogicReset) begin
      instruction_next = IrIdcode;
    end else if (state == UpdateIr) begin
      instruction_next = instruction_shift;
    end else begin
      instruction_next = instruction;
    end
  end

  // data registers share one shift register, entered at the selected length
  logic        select_idcode;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_bypass;
  logic [47:0] data_shift;
  logic [47:0] data_shifted;

  assign select_idcode = instruction == IrIdcode;
  assign select_bist_ctrl = instruction == IrBistCtrl;
  assign select_bist_status = instruction == IrBistStatus;
  assign select_bypass = !select_idcode && !select_bist_ctrl && !select_bist_status;

  always_comb begin
    data_shifted = {tdi, data_shift[47:1]};
    if (select_idcode) begin
      data_shifted[31] = tdi;
    end
    if (select_bist_ctrl) begin
      data_shifted[1] = tdi;
    end
    if (select_bypass) begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CaptureDr) begin
      if (select_idcode) begin
        data_shift <= {16'h0000, IdcodeValue};
      end else if (select_bist_ctrl) begin
        data_shift <= {46'd0, bist_ctrl};
      end else if (select_bist_status) begin
        data_shift <= bist_status;
      end else begin
        data_shift <= '0;
      end
    end else if (state == ShiftDr) begin
      data_shift <= data_shifted;
    end
  end

  // bist control, cleared with the rest of the test logic in test-logic-reset
  always_comb begin
    if (state == TestLogicReset) begin
      bist_ctrl_next = 2'b00;
    end else if (state == UpdateDr && select_bist_ctrl) begin
      bist_ctrl_next = data_shift[1:0];
    end else begin
      bist_ctrl_next = bist_ctrl;
    end
  end

  // test data output on the falling edge
  always_comb begin
    if (state == ShiftIr) begin
      tdo_next = instruction_shift[0];
    end else if (state == ShiftDr) begin
      tdo_next = data_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

endmodule

`timescale 1ns / 1ps

module mce_link_slice_compare_tb;

  localparam int WIDTH = 12;
  localparam int SHOWN = 8;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // stimulus, shared by every slice
  logic             run = 1'b1;
  logic             rst_n = 1'b0;
  logic             hold = 1'b0;
  logic             block = 1'b0;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_ready = 1'b0;
  logic             slice_clock;

  // the gate opens and closes while clk is low, as a clock gate's latch does
  assign slice_clock = clk & run;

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
      .clk       (slice_clock),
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
        .clk       (slice_clock),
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

  // rates of one phase, in percent
  int unsigned valid_rate;
  int unsigned ready_rate;
  int unsigned hold_rate;
  int unsigned block_rate;
  int unsigned reset_rate;
  int unsigned stop_rate;
  int unsigned phase_left = 0;
  int unsigned reset_left = 3;

  function automatic bit chance(int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic int unsigned pick_rate();
    case ($urandom_range(3))
      0: return 0;
      1: return 100;
      default: return $urandom_range(100);
    endcase
  endfunction

  task automatic new_phase();
    phase_left = $urandom_range(20, 3000);
    valid_rate = pick_rate();
    ready_rate = pick_rate();
    hold_rate = chance(50) ? 0 : $urandom_range(30);
    block_rate = chance(60) ? 0 : $urandom_range(30);
    reset_rate = chance(70) ? 0 : $urandom_range(5);
    stop_rate = chance(60) ? 0 : $urandom_range(40);
  endtask

  // next inputs, set while clk is low
  task automatic drive();
    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;

    if (reset_left > 0) begin
      reset_left--;
    end else if (chance(reset_rate)) begin
      reset_left = $urandom_range(3);
    end
    rst_n = (reset_left == 0);

    // while the slices are in reset an unknown valid or ready must not reach their state
    in_valid = chance(valid_rate);
    if (!rst_n && chance(30)) begin
      in_valid = 1'bx;
    end
    in_data = WIDTH'($urandom());
    out_ready = chance(ready_rate);
    if (!rst_n && chance(30)) begin
      out_ready = 1'bx;
    end
    hold = chance(hold_rate);
    block = chance(block_rate);
    run = !chance(stop_rate);
  endtask

  // every output of both variants against the reference, every cycle
  int unsigned cycles = 1000000;
  int unsigned cycle = 0;
  int unsigned mismatches = 0;
  int unsigned taken = 0;
  int unsigned given = 0;
  int unsigned full_cycles = 0;
  int unsigned reset_cycles = 0;
  int unsigned unknown_handshake = 0;
  int unsigned hold_cycles = 0;
  int unsigned block_cycles = 0;
  int unsigned stopped_cycles = 0;
  int unsigned seed;

  string variant_names [4] = '{"plain", "bare-input", "bare-ready", "bare-input and bare-ready"};

  task automatic report(string port, int control, int variant, string expected, string seen);
    mismatches++;
    if (mismatches <= SHOWN) begin
      $display("mismatch cycle %0d: %s of the %s slice at CONTROL %0d is %s, reference %s", cycle, port,
               variant_names[variant - 1], control, seen, expected);
    end
  endtask

  task automatic compare();
    for (int control = 0; control < 2; control++) begin
      for (int variant = 1; variant < 5; variant++) begin
        if (in_ready[control][variant] !== in_ready[control][0]) begin
          report("in_ready", control + 1, variant, $sformatf("%b", in_ready[control][0]),
                 $sformatf("%b", in_ready[control][variant]));
        end
        if (out_valid[control][variant] !== out_valid[control][0]) begin
          report("out_valid", control + 1, variant, $sformatf("%b", out_valid[control][0]),
                 $sformatf("%b", out_valid[control][variant]));
        end
        if (out_data[control][variant] !== out_data[control][0]) begin
          report("out_data", control + 1, variant, $sformatf("%h", out_data[control][0]),
                 $sformatf("%h", out_data[control][variant]));
        end
        if (occupied[control][variant] !== occupied[control][0]) begin
          report("occupied", control + 1, variant, $sformatf("%b", occupied[control][0]),
                 $sformatf("%b", occupied[control][variant]));
        end
      end
    end
  endtask

  // what the stimulus reached, as the next edge sees it, counted on the reference at CONTROL 1
  task automatic count();
    if (!run) begin
      stopped_cycles++;
      return;
    end
    if (!rst_n) begin
      reset_cycles++;
      if ($isunknown({in_valid, out_ready})) begin
        unknown_handshake++;
      end
      return;
    end
    taken += (in_valid === 1'b1 && in_ready[0][0] === 1'b1);
    given += (out_valid[0][0] === 1'b1 && out_ready === 1'b1);
    full_cycles += (g_control[1].u_reference.count_q == 2'd2);
    hold_cycles += hold;
    block_cycles += block;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    void'($value$plusargs("cycles=%d", cycles));
    drive();
    while (cycle < cycles) begin
      @(posedge clk);
      @(negedge clk);
      cycle++;
      compare();
      drive();
      count();
    end
    $display("slice_compare: %0d cycles, %0d beats in, %0d beats out, %0d cycles full, %0d in reset (%0d with valid or ready unknown), %0d with hold, %0d with block, %0d with the clock stopped",
             cycles, taken, given, full_cycles, reset_cycles, unknown_handshake, hold_cycles, block_cycles, stopped_cycles);
    if (mismatches > 0) begin
      $error("FAIL slice_compare: %0d output differences from the reference", mismatches);
    end else begin
      $display("PASS slice_compare: every output of the four variants at CONTROL 1 and 2 equals the reference's in every cycle");
    end
    $finish;
  end

endmodule

module mce_link_slice #(
  parameter int WIDTH = 32,
  parameter int CONTROL = 1,
  parameter bit BARE_INPUT = 1'b0,
  parameter bit BARE_READY = 1'b0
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

  if (BARE_READY) begin : g_bare_ready

    typedef struct packed {
      logic [1:0] count;
      logic       write_entry;
      logic       read_entry;
      logic       in_ready;
      logic       out_valid;
    } handshake_t;

    localparam int OFFERS = BARE_INPUT ? 2 : 1;

    logic               ready_q;
    handshake_t [1:0]   handshake_q [OFFERS];
    handshake_t [1:0]   handshake_d [OFFERS];
    handshake_t [1:0]   pair;
    handshake_t         state;
    logic               stop;
    logic [CONTROL-1:0] control_q [2];
    logic [PAYLOAD-1:0] payload_q [2];

    function automatic handshake_t advance(handshake_t now, logic offered, logic accepted, logic stopped);
      handshake_t next;
      logic taken;
      logic given;
      taken = offered & now.in_ready;
      given = accepted & now.out_valid;
      next.count = now.count + {1'b0, taken} - {1'b0, given};
      next.write_entry = now.write_entry ^ taken;
      next.read_entry = now.read_entry ^ given;
      next.in_ready = ~next.count[1] & ~stopped;
      next.out_valid = (|next.count) & ~stopped;
      return next;
    endfunction

    // port register
    // The ready port goes into a register every cycle with nothing ahead of D. The handshake, read
    // pointer included, is kept for both values of the last ready, and the registered ready picks one,
    // so the ports see the plain slice's cycles and out_ready reaches no logic. Every copy resets alike,
    // so an unknown ready_q still gives a known state.
    always_ff @(posedge clk) begin
      ready_q <= out_ready;
    end

    assign state = ready_q ? pair[1] : pair[0];
    assign stop = hold | block;
    assign in_ready = state.in_ready;
    assign out_valid = state.out_valid;
    assign occupied = |state.count;

    // handshake copies, indexed by the last valid where the input is bare too, then by the last ready
    always_comb begin
      for (int offer = 0; offer < OFFERS; offer++) begin
        for (int accept = 0; accept < 2; accept++) begin
          handshake_d[offer][accept] = advance(state, BARE_INPUT ? offer[0] : in_valid, accept[0], stop);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int offer = 0; offer < OFFERS; offer++) begin
        if (!rst_n) begin
          handshake_q[offer] <= '0;
        end else begin
          handshake_q[offer] <= handshake_d[offer];
        end
      end
    end

    if (!BARE_INPUT) begin : g_entries

      assign pair = handshake_q[0];

      for (genvar entry = 0; entry < 2; entry++) begin : g_entry

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            control_q[entry] <= '0;
          end else if (!state.count[1] && state.write_entry == entry[0]) begin
            control_q[entry] <= in_data[WIDTH-1 -: CONTROL];
          end
        end

        always_ff @(posedge clk) begin
          if (!state.count[1] && state.write_entry == entry[0]) begin
            payload_q[entry] <= in_data[PAYLOAD-1:0];
          end
        end

      end

      assign out_data = {control_q[state.read_entry], payload_q[state.read_entry]};

    end else begin : g_bare_entries

      logic               valid_q;
      logic [WIDTH-1:0]   data_q;
      logic [1:0]         load;
      logic [1:0]         fresh;
      logic [1:0]         loaded_q;
      logic [1:0]         control_loaded_q;
      logic [1:0]         fresh_q;
      logic [1:0]         control_fresh_q;
      logic               show_port;
      logic               control_show_port;

      always_ff @(posedge clk) begin
        valid_q <= in_valid;
        data_q <= in_data;
      end

      assign pair = valid_q ? handshake_q[OFFERS-1] : handshake_q[0];

      // As in the bare-input slice, an entry takes the port register one edge after the plain slice
      // would load it, and the port register is shown until then. Whether it is shown depends on the
      // next read pointer, so that flag is kept for both values of the ready as well.
      for (genvar entry = 0; entry < 2; entry++) begin : g_load
        assign load[entry] = ~state.count[1] & (state.write_entry == entry[0]);
      end

      for (genvar accept = 0; accept < 2; accept++) begin : g_fresh
        assign fresh[accept] = ~state.count[1] & (state.write_entry == (rst_n & handshake_d[0][accept].read_entry));
      end

      always_ff @(posedge clk) begin
        loaded_q <= load;
        fresh_q <= fresh;
        if (!rst_n) begin
          control_loaded_q <= '0;
          control_fresh_q <= '0;
        end else begin
          control_loaded_q <= load;
          control_fresh_q <= fresh;
        end
      end

      for (genvar entry = 0; entry < 2; entry++) begin : g_entry

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            control_q[entry] <= '0;
          end else if (control_loaded_q[entry]) begin
            control_q[entry] <= data_q[WIDTH-1 -: CONTROL];
          end
        end

        always_ff @(posedge clk) begin
          if (loaded_q[entry]) begin
            payload_q[entry] <= data_q[PAYLOAD-1:0];
          end
        end

      end

      assign show_port = ready_q ? fresh_q[1] : fresh_q[0];
      assign control_show_port = ready_q ? control_fresh_q[1] : control_fresh_q[0];
      assign out_data[WIDTH-1 -: CONTROL] = control_show_port ? data_q[WIDTH-1 -: CONTROL] : control_q[state.read_entry];
      assign out_data[PAYLOAD-1:0] = show_port ? data_q[PAYLOAD-1:0] : payload_q[state.read_entry];

    end

  end else if (!BARE_INPUT) begin : g_plain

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

  end else begin : g_bare

    typedef struct packed {
      logic [1:0] count;
      logic       write_entry;
      logic       in_ready;
      logic       out_valid;
    } handshake_t;

    logic               valid_q;
    logic [WIDTH-1:0]   data_q;
    handshake_t         offered_q;
    handshake_t         offered_d;
    handshake_t         idle_q;
    handshake_t         idle_d;
    handshake_t         state;
    logic               give;
    logic               read_entry_q;
    logic               read_entry_d;
    logic [1:0]         load;
    logic               fresh;
    logic [1:0]         loaded_q;
    logic [1:0]         control_loaded_q;
    logic               control_fresh_q;
    logic               show_port_q;
    logic [1:0]         show_entry_q;
    logic [CONTROL-1:0] control_q [2];
    logic [PAYLOAD-1:0] payload_q [2];

    // port registers
    // Valid and data load every cycle with no reset and no gate ahead of D, so each input port reaches
    // its register through a buffer alone.
    always_ff @(posedge clk) begin
      valid_q <= in_valid;
      data_q <= in_data;
    end

    // The handshake is kept twice, as it would stand after the last edge with a beat offered and with
    // none, and the registered valid picks one. The ports then see the plain slice's cycles, and in_valid
    // reaches no logic. Both copies reset alike, so an unknown valid_q still gives a known state.
    assign state = valid_q ? offered_q : idle_q;
    assign give = state.out_valid & out_ready;
    assign in_ready = state.in_ready;
    assign out_valid = state.out_valid;
    assign occupied = |state.count;

    always_comb begin
      idle_d.count = state.count - {1'b0, give};
      idle_d.write_entry = state.write_entry;
      offered_d.count = state.count + {1'b0, state.in_ready} - {1'b0, give};
      offered_d.write_entry = state.write_entry ^ state.in_ready;
      idle_d.in_ready = ~idle_d.count[1] & ~hold & ~block;
      idle_d.out_valid = (|idle_d.count) & ~hold & ~block;
      offered_d.in_ready = ~offered_d.count[1] & ~hold & ~block;
      offered_d.out_valid = (|offered_d.count) & ~hold & ~block;
    end

    assign read_entry_d = rst_n & (read_entry_q ^ give);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offered_q <= '0;
        idle_q <= '0;
      end else begin
        offered_q <= offered_d;
        idle_q <= idle_d;
      end
      read_entry_q <= read_entry_d;
    end

    // entries
    // The entry that the plain slice loads at an edge takes the port register at the next edge, and the
    // port register stands in for it until then. The control flags follow the reset and the payload
    // flags do not, as the plain slice's payload loads through its reset.
    for (genvar entry = 0; entry < 2; entry++) begin : g_load
      assign load[entry] = ~state.count[1] & (state.write_entry == entry[0]);
    end
    assign fresh = ~state.count[1] & (state.write_entry == read_entry_d);

    always_ff @(posedge clk) begin
      loaded_q <= load;
      show_port_q <= fresh;
      show_entry_q[0] <= ~fresh & ~read_entry_d;
      show_entry_q[1] <= ~fresh & read_entry_d;
      if (!rst_n) begin
        control_loaded_q <= '0;
        control_fresh_q <= 1'b0;
      end else begin
        control_loaded_q <= load;
        control_fresh_q <= fresh;
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          control_q[entry] <= '0;
        end else if (control_loaded_q[entry]) begin
          control_q[entry] <= data_q[WIDTH-1 -: CONTROL];
        end
      end

      always_ff @(posedge clk) begin
        if (loaded_q[entry]) begin
          payload_q[entry] <= data_q[PAYLOAD-1:0];
        end
      end

    end

    // output, with the payload's three sources selected by registered one-hot flags
    assign out_data[WIDTH-1 -: CONTROL] = control_fresh_q ? data_q[WIDTH-1 -: CONTROL] : control_q[read_entry_q];
    assign out_data[PAYLOAD-1:0] = ({PAYLOAD{show_port_q}} & data_q[PAYLOAD-1:0])
                                 | ({PAYLOAD{show_entry_q[0]}} & payload_q[0])
                                 | ({PAYLOAD{show_entry_q[1]}} & payload_q[1]);

  end

endmodule

module lane_deskew #(
  parameter int EB_DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   eb_hold,
  input  logic [7:0]   eb_valid,
  input  logic [263:0] eb_word,
  output logic [7:0]   eb_pop,
  output logic         flit_valid,
  output logic [255:0] flit_data,
  output logic         aligned,
  output logic         realign
);

  import courser_pkg::*;

  // a lane's buffer is popped into a two-word ring only while the ring has room
  // at the start of the cycle, and a slot decision moves only the ring's read
  // pointer, so the decision reaches neither the buffer pointers nor data flops
  logic [7:0]   head_valid;
  logic [7:0]   head_marker;
  logic [7:0]   head_pattern;
  logic [255:0] head_data;
  logic [7:0]   take;
  logic [7:0]   next_marker;
  logic [7:0]   next_known;

  for (genvar lane = 0; lane < 8; lane++) begin : g_ring
    logic [32:0] word_0;
    logic [32:0] word_1;
    logic        pattern_0;
    logic        pattern_1;
    logic [1:0]  count;
    logic        write_pointer;
    logic        read_pointer;
    logic [32:0] incoming;
    logic        incoming_pattern;
    logic [31:0] head_word;
    logic        second_marker;
    logic        second_pattern;

    assign incoming = eb_word[33*lane +: 33];
    assign incoming_pattern = incoming[31:0] == CTL_MARKER;
    assign eb_pop[lane] = eb_valid[lane] && count != 2'd2;

    // a free place is loaded whether or not a word arrives, which keeps the
    // buffer's valid out of the 33-bit enables
    always_ff @(posedge clk) begin
      if (count != 2'd2 && !write_pointer) begin
        word_0 <= incoming;
        pattern_0 <= incoming_pattern;
      end
    end

    always_ff @(posedge clk) begin
      if (count != 2'd2 && write_pointer) begin
        word_1 <= incoming;
        pattern_1 <= incoming_pattern;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || eb_hold[lane]) begin
        count <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= count + 2'(eb_pop[lane]) - 2'(take[lane]);
        write_pointer <= write_pointer ^ eb_pop[lane];
        read_pointer <= read_pointer ^ take[lane];
      end
    end

    assign head_word = read_pointer ? word_1[31:0] : word_0[31:0];
    assign second_marker = read_pointer ? word_0[32] : word_1[32];
    assign second_pattern = read_pointer ? pattern_0 : pattern_1;

    // the head's flags are kept in their own flops, away from the read pointer fanout
    always_ff @(posedge clk) begin
      if (take[lane] && count == 2'd2) begin
        head_marker[lane] <= second_marker;
        head_pattern[lane] <= second_pattern;
      end else if (take[lane] || count == 2'd0) begin
        head_marker[lane] <= incoming[32];
        head_pattern[lane] <= incoming_pattern;
      end
    end

    assign head_valid[lane] = count != 2'd0;
    assign next_marker[lane] = count != 2'd2 || second_marker;
    assign next_known[lane] = count == 2'd2 && second_marker;
    assign head_data[32*lane +: 32] = head_word;
  end

  // slot classification
  logic all_valid;
  logic any_hold;
  logic all_marker;
  logic data_slot;
  logic marker_slot;

  assign all_valid = &head_valid;
  assign any_hold = |eb_hold;
  assign all_marker = &head_marker;
  assign data_slot = !(|head_marker);

  // a data word with the marker pattern beside MARKER words is a marker that
  // lost its control flag, so the slot counts as a marker slot
  assign marker_slot = !data_slot && &(head_marker | head_pattern);

  // alignment state
  // a hold only drops the state, since a held lane empties its ring and so
  // stops the slot pops by itself
  logic state_aligned;
  logic flit_take;
  logic misaligned;
  logic lock;
  logic marker_take;

  assign flit_take = state_aligned && all_valid && data_slot;
  assign marker_take = state_aligned && all_valid && marker_slot;
  assign misaligned = state_aligned && all_valid && !data_slot && !marker_slot;
  assign lock = !state_aligned && all_valid && all_marker;

  // marker wait limit
  // the occupancy seen from the core lags the writer by both synchronizers, so
  // the wait is timed. the time runs from the first cycle in which a lane at its
  // marker is not popped, aligned or not, so the stop and the mixed slot before a
  // wait count. a lane keeps its aligned lead until its buffer is seen empty, and
  // a wait with such a lane ends at LEAD_LIMIT unless every other lane can still
  // be one word from its marker. no lane waits while one is held
  localparam int WAIT_LIMIT = EB_DEPTH - 4;
  localparam int LEAD_LIMIT = EB_DEPTH - 8;

  logic       stalled;
  logic [7:0] drained;
  logic       leading;
  logic       few_markers;
  logic       markers_ahead;
  logic       slip;
  logic       give_up;
  logic [3:0] waited;

  assign stalled = state_aligned ? misaligned || !all_valid && |(head_valid & head_marker)
                                 : !lock && |(head_valid & head_marker);
  assign leading = |(head_valid & head_marker & ~drained);
  assign few_markers = $countones(head_marker) < 4;
  assign slip = state_aligned ? &((few_markers ? next_marker : next_known) | head_marker)
                              : markers_ahead && !(|(head_valid & ~head_marker));
  assign give_up = (!state_aligned || misaligned)
                   && (any_hold || waited >= 4'(WAIT_LIMIT) || leading && !slip && waited >= 4'(LEAD_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n || !stalled || give_up) begin
      waited <= '0;
    end else if (waited != '1) begin
      waited <= waited + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || any_hold) begin
      markers_ahead <= 1'b0;
    end else if (state_aligned) begin
      markers_ahead <= misaligned && few_markers;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '1;
    end else if (state_aligned) begin
      drained <= '0;
    end else begin
      drained <= drained | ~eb_valid;
    end
  end

  // a mixed slot discards its data words at once, and its MARKER words too when
  // the wait ends there
  always_comb begin
    if (state_aligned) begin
      if (misaligned) begin
        take = give_up ? head_valid : head_valid & ~head_marker;
      end else begin
        take = all_valid ? 8'hFF : 8'h00;
      end
    end else if (lock) begin
      take = 8'hFF;
    end else if (give_up) begin
      take = head_valid;
    end else begin
      take = head_valid & ~head_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_aligned <= 1'b0;
    end else if (any_hold || misaligned) begin
      state_aligned <= 1'b0;
    end else if (lock) begin
      state_aligned <= 1'b1;
    end
  end

  assign aligned = state_aligned;

  // flit register
  // the data stage loads every cycle and counts only with flit_valid, which
  // spares the 256-bit enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      realign <= 1'b0;
    end else begin
      flit_valid <= flit_take;
      realign <= misaligned;
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= head_data;
  end

endmodule

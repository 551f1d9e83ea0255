module lane_deskew (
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

  // One head register a lane sits between the buffers and the alignment
  // logic, so the decision and the buffer pointer update stay in one cycle.
  logic [7:0]       head_valid;
  logic [7:0][32:0] head_word;
  logic [7:0]       head_pattern;
  logic [7:0]       take;

  for (genvar lane = 0; lane < 8; lane++) begin : g_head
    assign eb_pop[lane] = rst_n && eb_valid[lane] && (!head_valid[lane] || take[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n || eb_hold[lane]) begin
        head_valid[lane] <= 1'b0;
      end else if (eb_pop[lane]) begin
        head_valid[lane] <= 1'b1;
      end else if (take[lane]) begin
        head_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (eb_pop[lane]) begin
        head_word[lane] <= eb_word[33*lane +: 33];
        head_pattern[lane] <= eb_word[33*lane +: 32] == CTL_MARKER;
      end
    end
  end

  // slot classification
  logic [7:0] head_marker;
  logic       all_valid;
  logic       any_hold;
  logic       all_marker;
  logic       data_slot;
  logic       marker_slot;

  for (genvar lane = 0; lane < 8; lane++) begin : g_marker
    assign head_marker[lane] = head_word[lane][32];
  end

  assign all_valid = &head_valid;
  assign any_hold = |eb_hold;
  assign all_marker = &head_marker;
  assign data_slot = !(|head_marker);

  // A data word that carries the marker pattern next to MARKER words is taken
  // as a marker whose control flag was lost, so the lanes stay aligned.
  assign marker_slot = !data_slot && &(head_marker | head_pattern);

  // alignment state
  logic state_aligned;
  logic slot_ready;
  logic flit_take;
  logic misaligned;
  logic lock;

  assign slot_ready = all_valid && !any_hold;
  assign flit_take = state_aligned && slot_ready && data_slot;
  assign misaligned = state_aligned && slot_ready && !data_slot && !marker_slot;
  assign lock = !state_aligned && slot_ready && all_marker;

  always_comb begin
    if (state_aligned) begin
      take = (slot_ready && !misaligned) ? 8'hFF : 8'h00;
    end else if (lock) begin
      take = 8'hFF;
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
    if (flit_take) begin
      for (int lane = 0; lane < 8; lane++) begin
        flit_data[32*lane +: 32] <= head_word[lane][31:0];
      end
    end
  end

endmodule

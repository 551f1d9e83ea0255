module fifo_reset_bridge (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_hold,
  output logic b_hold
);

  logic a_request;
  logic a_phase;
  logic a_cleared;
  logic b_request;
  logic b_echo;
  logic b_cleared;

  logic a_request_seen;
  logic a_phase_seen;
  logic b_request_seen;
  logic b_echo_seen;

  // crossings
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_to_a (
    .clk (a_clk),
    .d   ({b_request, b_echo}),
    .q   ({b_request_seen, b_echo_seen})
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_to_b (
    .clk (b_clk),
    .d   ({a_request, a_phase}),
    .q   ({a_request_seen, a_phase_seen})
  );

  // each hold takes the other side's request straight from the synchronizer,
  // and a side clears its pointer only the cycle after it raises its request,
  // so the other side is frozen before the cleared pointer reaches it
  assign a_hold = a_request | b_request_seen;
  assign b_hold = b_request | a_request_seen;

  // a side, owns the handshake
  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_request <= 1'b1;
      a_phase <= !b_echo_seen;
    end else if (b_request_seen) begin
      a_request <= 1'b1;
      if (!a_request) begin
        a_phase <= !b_echo_seen;
      end
    end else if (a_request && a_cleared && b_echo_seen == a_phase) begin
      a_request <= 1'b0;
    end
  end

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_cleared <= 1'b0;
    end else begin
      a_cleared <= a_hold;
    end
  end

  // b side, echoes the request phase once its pointer is clear
  // a new request starts with the phase opposite to the echo in place, so an
  // echo left over from an earlier request cannot release it
  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_request <= 1'b1;
      b_cleared <= 1'b0;
      b_echo <= 1'b0;
    end else begin
      if (a_request_seen) begin
        b_request <= 1'b0;
      end

      b_cleared <= b_hold;

      if (a_request_seen && b_cleared && !b_request) begin
        b_echo <= a_phase_seen;
      end
    end
  end

endmodule

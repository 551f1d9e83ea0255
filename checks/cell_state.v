// State elements for the ASAP7 sequential cell models in a zero-delay, two-state simulation.
// The vendor UDPs update in the active region, so a flop whose clock arrives through more
// clock buffers than its neighbour's would see the neighbour's new value. These update
// through nonblocking assignments instead.

module altos_dff_nba (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk)
    q <= d;
endmodule

module altos_dff_sr_0_nba (q, v, clk, d, s, r, xcr);
  output reg q;
  input v, clk, d, s, r, xcr;

  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule

module altos_latch_nba (q, v, clk, d);
  output reg q;
  input v, clk, d;

  always @(clk or d)
    if (clk)
      q <= d;
endmodule

class lane_receiver;

  host_link host;

  bit active;
  bit idle_only;
  bit marker_known;
  int since_marker;
  int flits;
  int markers;
  int run;
  int longest_run;

  function new(host_link host);
    this.host = host;
  endfunction

  // marker interval restarts
  function void transmit_reset();
    marker_known = 1'b0;
    since_marker = 0;
  endfunction

  function void take(logic [7:0] ctl, logic [255:0] data);
    bit marker;
    bit idle;
    if (!active) return;
    since_marker++;
    if (since_marker > MARKER_INTERVAL + 8)
      bench_fail($sformatf("no transmit marker for %0d word slots", since_marker));

    if (ctl == 8'h00) begin
      if (idle_only)
        bench_fail("flit on the transmit lanes while the transmit side is in reset");
      flits++;
      run++;
      if (run > longest_run) longest_run = run;
      host.receive_flit(data);
      return;
    end
    run = 0;

    if (ctl != 8'hFF)
      bench_fail($sformatf("transmit lanes disagree on the control flag: tx_ctl %b", ctl));
    marker = 1'b1;
    idle = 1'b1;
    for (int n = 0; n < 8; n++) begin
      if (data[32*n +: 32] != CTL_MARKER) marker = 1'b0;
      if (data[32*n +: 32] != CTL_IDLE) idle = 1'b0;
    end
    if (marker) begin
      if (idle_only)
        bench_fail("MARKER on the transmit lanes while the transmit side is in reset");
      if (marker_known && since_marker != MARKER_INTERVAL)
        bench_fail($sformatf("transmit markers %0d word slots apart", since_marker));
      marker_known = 1'b1;
      since_marker = 0;
      markers++;
    end else if (!idle) begin
      bench_fail($sformatf("transmit control word is neither IDLE nor MARKER on every lane: %h", data));
    end
  endfunction

endclass

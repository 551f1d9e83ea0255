`timescale 1ns/1ps
module lane_wait_tb;
  parameter int DEPTH = 10;
  localparam int MARKER_INTERVAL = 1024;

  // lane layouts: random skew and clocks, one clock with no skew, one lane three words ahead
  typedef enum int {RANDOM, ONE_CLOCK, ONE_AHEAD} layout_t;

  // events: lane reset before a marker slot, lost MARKER, one-word slip
  typedef enum int {LANE_RESET, LOST_MARKER, SLIP} event_t;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '0;
  logic [7:0]   rx_valid = '0;
  logic [7:0]   rx_ctl = '0;
  logic [255:0] rx_data = '0;

  real          period [8];
  int           skew [8];
  int           position [8];
  bit           lose_marker [8];
  bit           extra_word [8];
  bit           drop_word [8];
  logic [32:0]  delay_line [8][$];

  always #0.4445 core_clk = ~core_clk;

  logic         core_sync_n;
  logic [7:0]   rx_sync_n;
  logic [7:0]   eb_hold;
  logic [7:0]   eb_valid;
  logic [7:0]   eb_pop;
  logic [7:0]   eb_overflow;
  logic [263:0] eb_word;
  logic [31:0]  eb_count;
  logic         flit_valid;
  logic         aligned;
  logic         realign;
  logic [255:0] flit_data;

  reset_sync u_core_rst (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_sync_n));

  for (genvar n = 0; n < 8; n++) begin : g_lane
    reset_sync u_rst (.clk(rx_clk[n]), .rst_in_n(rx_rst_n[n]), .test_mode(1'b0), .rst_out_n(rx_sync_n[n]));

    lane_rx #(.EB_DEPTH(DEPTH)) u_lane_rx (
      .scan_en(1'b0), .rx_clk(rx_clk[n]), .rx_rst_n(rx_sync_n[n]), .rx_valid(rx_valid[n]), .rx_ctl(rx_ctl[n]),
      .rx_data(rx_data[32*n +: 32]), .core_clk(core_clk), .core_rst_n(core_sync_n), .eb_hold(eb_hold[n]),
      .eb_valid(eb_valid[n]), .eb_word(eb_word[33*n +: 33]), .eb_pop(eb_pop[n]), .eb_count(eb_count[4*n +: 4]),
      .eb_overflow(eb_overflow[n]));
  end

  lane_deskew #(.EB_DEPTH(DEPTH)) u_deskew (
    .clk(core_clk), .rst_n(core_sync_n), .eb_hold(eb_hold), .eb_valid(eb_valid), .eb_word(eb_word),
    .eb_pop(eb_pop), .flit_valid(flit_valid), .flit_data(flit_data), .aligned(aligned), .realign(realign));

  function automatic logic [31:0] slot_data(int slot, int lane);
    logic [31:0] data;
    data = 32'(slot) * 32'h9E3779B1 ^ 32'(lane) * 32'h85EBCA6B;
    data = {data[15:0], 16'(slot)};
    if (data == 32'h7C7C7C7C) data = '0;
    return data;
  endfunction

  // a lane a word ahead of the slowest sends IDLE, as the sender rule requires
  function automatic logic [32:0] next_word(int lane);
    int lowest;
    logic [32:0] word;
    lowest = position[0];
    for (int n = 1; n < 8; n++) if (position[n] < lowest) lowest = position[n];
    if (extra_word[lane]) begin
      extra_word[lane] = 1'b0;
      word = {1'b0, 32'h1234_5678};
    end else if (position[lane] > lowest) begin
      word = {1'b1, 32'h0};
    end else begin
      if (position[lane] % MARKER_INTERVAL == 0) begin
        word = {1'b1, 32'h7C7C7C7C};
        if (lose_marker[lane]) begin
          lose_marker[lane] = 1'b0;
          word = {1'b1, 32'h0};
        end
      end else begin
        word = {1'b0, slot_data(position[lane], lane)};
        if (drop_word[lane]) begin
          drop_word[lane] = 1'b0;
          word = {1'b1, 32'h0};
        end
      end
      position[lane]++;
    end
    delay_line[lane].push_back(word);
    return delay_line[lane].pop_front();
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_sender
    initial begin
      #(real'($urandom_range(1000)) / 1000.0);
      forever begin
        #(period[n] / 2) rx_clk[n] = 1'b1;
        #(period[n] / 2) rx_clk[n] = 1'b0;
      end
    end

    always @(posedge rx_clk[n]) begin
      logic [32:0] word;
      word = next_word(n);
      #0.05;
      rx_valid[n] = 1'b1;
      rx_ctl[n] = word[32];
      rx_data[32*n +: 32] = word[31:0];
    end
  end

  // occupancy as the writer sees it, from the buffer's own pointers
  int peak [8];

  for (genvar n = 0; n < 8; n++) begin : g_monitor
    always @(posedge rx_clk[n]) begin
      int write_index;
      int read_index;
      int used;
      logic [7:0] gray;
      write_index = int'(g_lane[n].u_lane_rx.u_buffer.wr_index);
      gray = 8'(g_lane[n].u_lane_rx.u_buffer.rd_gray_seen);
      read_index = 0;
      for (int b = 7; b >= 0; b--) read_index = (read_index << 1) | ((read_index & 1) ^ gray[b]);
      used = write_index - read_index;
      if (used < 0) used += 2 * DEPTH;
      if (g_lane[n].u_lane_rx.u_buffer.wr_hold) used = 0;
      if (used > peak[n]) peak[n] = used;
    end
  end

  // every flit is one slot on all lanes
  int flits;
  int bad_flits;

  always @(posedge core_clk) begin
    if (flit_valid) begin
      bit found;
      flits++;
      found = 1'b0;
      for (int slot = int'(flit_data[15:0]); slot < 1 << 20; slot += 1 << 16) begin
        bit match;
        match = 1'b1;
        for (int n = 0; n < 8; n++) if (slot_data(slot, n) != flit_data[32*n +: 32]) match = 1'b0;
        if (match) found = 1'b1;
      end
      if (!found) bad_flits++;
    end
  end

  // realign time after a mixed slot
  realtime mixed_ns;
  int quick_realigns;
  int late_realigns;

  always @(posedge core_clk) begin
    if (realign) mixed_ns = $realtime;
    if (aligned && mixed_ns > 0) begin
      if ($realtime - mixed_ns < 30.0) quick_realigns++;
      else late_realigns++;
      mixed_ns = 0;
    end
  end

  function automatic int lowest_position();
    int lowest;
    lowest = position[0];
    for (int n = 1; n < 8; n++) if (position[n] < lowest) lowest = position[n];
    return lowest;
  endfunction

  task automatic wait_slot(int slot);
    while (lowest_position() < slot) @(posedge rx_clk[0]);
  endtask

  int failures;
  int highest;

  task automatic check(string what, int marker);
    wait_slot(marker + MARKER_INTERVAL + 40);
    if (eb_overflow != '0) begin
      $display("FAIL %s: EB_OVERFLOW %b, writer peaks %p", what, eb_overflow, peak);
      failures++;
    end
    if (!aligned) begin
      $display("FAIL %s: not aligned after the next marker slot", what);
      failures++;
    end
    for (int n = 0; n < 8; n++) begin
      if (peak[n] > highest) highest = peak[n];
      peak[n] = 0;
    end
  endtask

  initial begin
    layout_t layout;
    event_t kind;
    int seed;
    int marker;
    int lane;
    int offset;
    real hold_ns;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("layout=%d", layout)) layout = RANDOM;
    if (!$value$plusargs("event=%d", kind)) kind = LOST_MARKER;
    void'($urandom(seed));

    for (int n = 0; n < 8; n++) begin
      period[n] = layout == ONE_CLOCK ? 1.0 : 1.0 + (real'($urandom_range(600)) - 300.0) * 1.0e-6;
      skew[n] = layout == ONE_CLOCK ? 0 : $urandom_range(3);
      if (layout == ONE_AHEAD) skew[n] = n == seed % 8 ? 0 : 3;
      position[n] = 1;
      repeat (skew[n]) delay_line[n].push_back({1'b1, 32'h0});
    end

    #30 rx_rst_n = '1;
    #5 core_rst_n = 1'b1;
    check("first lock", 0);

    for (int trial = 0; trial < 12; trial++) begin
      marker = (lowest_position() / MARKER_INTERVAL + 2) * MARKER_INTERVAL;
      lane = $urandom_range(7);
      case (kind)
        LANE_RESET: begin
          offset = $urandom_range(16);
          hold_ns = 20.0 + real'($urandom_range(580));
          wait_slot(marker - offset);
          rx_rst_n[lane] = 1'b0;
          #(hold_ns) rx_rst_n[lane] = 1'b1;
          check($sformatf("lane %0d reset %0d slots before a marker slot for %0.0f ns", lane, offset, hold_ns), marker);
        end
        LOST_MARKER: begin
          wait_slot(marker - 30);
          lose_marker[lane] = 1'b1;
          check($sformatf("MARKER lost on lane %0d", lane), marker);
        end
        SLIP: begin
          wait_slot(marker - 5 - $urandom_range(30));
          if (trial % 2) extra_word[lane] = 1'b1;
          else drop_word[lane] = 1'b1;
          check($sformatf("%s on lane %0d", trial % 2 ? "extra word" : "lost data word", lane), marker);
        end
      endcase
    end

    if (kind == SLIP && late_realigns != 0) begin
      $display("FAIL %0d of %0d one-word slips realigned only at the next marker slot", late_realigns,
               late_realigns + quick_realigns);
      failures++;
    end
    if (kind != SLIP && bad_flits != 0) begin
      $display("FAIL %0d flits mixed words of different slots", bad_flits);
      failures++;
    end
    $display("RESULT depth %0d layout %0d event %0d seed %0d: %0d failures, writer peak %0d, %0d flits, %0d quick realigns, %0d late",
             DEPTH, layout, kind, seed, failures, highest, flits, quick_realigns, late_realigns);
    $finish;
  end
endmodule

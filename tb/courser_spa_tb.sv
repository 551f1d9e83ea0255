`timescale 1ns/1ps

module courser_spa_tb;

  import courser_pkg::*;
  import courser_tb_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h04;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h05;
  localparam logic [7:0] REG_NAKS_SENT = 8'h06;
  localparam logic [7:0] REG_NAKS_RECEIVED = 8'h07;
  localparam logic [7:0] REG_TIMEOUT_REPLAYS = 8'h08;
  localparam logic [7:0] REG_REALIGNS = 8'h09;
  localparam logic [7:0] REG_EB_OVERFLOW = 8'h0A;
  localparam logic [7:0] REG_EB_PEAK = 8'h10;

  // inputs change a little after the clock edge, so flops behind clock gates take the old value too
  localparam real DRIVE_DELAY_NS = 0.05;

  logic         core_clk;
  logic         core_rst_n;
  logic [7:0]   rx_clk;
  logic [7:0]   rx_rst_n;
  logic [7:0]   rx_valid;
  logic [7:0]   rx_ctl;
  logic [255:0] rx_data;
  logic         tx_clk;
  logic         tx_rst_n;
  logic [7:0]   tx_ctl;
  logic [255:0] tx_data;
  logic         model_clk;
  logic         model_rst_n;
  logic         model_req_valid;
  logic         model_req_ready;
  logic [127:0] model_req_data;
  logic         model_req_last;
  logic         model_rsp_valid;
  logic         model_rsp_ready;
  logic [127:0] model_rsp_data;
  logic         model_rsp_last;
  logic [271:0] trace_in;
  logic [271:0] trace_out;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  courser_spa dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_valid        (rx_valid),
    .rx_ctl          (rx_ctl),
    .rx_data         (rx_data),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_ctl          (tx_ctl),
    .tx_data         (tx_data),
    .model_clk       (model_clk),
    .model_rst_n     (model_rst_n),
    .model_req_valid (model_req_valid),
    .model_req_ready (model_req_ready),
    .model_req_data  (model_req_data),
    .model_req_last  (model_req_last),
    .model_rsp_valid (model_rsp_valid),
    .model_rsp_ready (model_rsp_ready),
    .model_rsp_data  (model_rsp_data),
    .model_rsp_last  (model_rsp_last),
    .trace_in        (trace_in),
    .trace_out       (trace_out),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ring_controller ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  scoreboard       board;
  endpoint_model   endpoint;
  host_link        host;
  lane_transmitter lanes;
  lane_receiver    receiver;

  string        test;
  real          core_period_ns;
  bit           core_running;
  real          tx_period_ns;
  bit           tx_running;
  real          lane_ppm [8];
  real          lane_phase_ns [8];
  bit           lanes_shared;
  real          watchdog_ns;
  logic         lane_clock [8];
  lane_word_t   lane_word [8];
  bit           core_reset_fell;
  logic         endpoint_ready;
  logic         endpoint_valid;
  logic         endpoint_last;
  logic [127:0] endpoint_data;
  logic [271:0] trace_seen [2];
  int           trace_cycles;
  logic [15:0]  scratch_expected;
  bit           side_access_done;

  // set-up
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.889;
    tx_period_ns = 1.0;
    tx_running = 1'b1;
    core_running = 1'b1;
    watchdog_ns = 20000.0;
    trace_cycles = 0;
    trace_in = '0;
    trace_seen[0] = '0;
    trace_seen[1] = '0;
    endpoint_ready = 1'b0;
    endpoint_valid = 1'b0;
    endpoint_last = 1'b0;
    endpoint_data = '0;
    side_access_done = 1'b0;

    board = new();
    endpoint = new(board);
    host = new(board);
    lanes = new(host);
    receiver = new(host);

    for (int n = 0; n < 8; n++) begin
      lane_word[n] = '{1'b0, 1'b0, 32'h0};
      lane_ppm[n] = real'($urandom_range(600)) - 300.0;
      lane_phase_ns[n] = real'($urandom_range(999)) / 1000.0;
      lanes.skew[n] = $urandom_range(3);
    end
    if (test == "skew") begin
      lane_ppm = '{300.0, -300.0, 120.0, -180.0, 60.0, -40.0, 250.0, -260.0};
      lanes.skew = '{0, 3, 1, 2, 3, 0, 2, 1};
    end

    // the lane resets before a marker slot overflow a buffer most readily when some lanes lead by three words,
    // so the least skewed lane is set to 0 and the most skewed other lane to 3
    if (test == "reset_lane") begin
      int least;
      int most;
      least = 0;
      for (int n = 1; n < 8; n++) if (lanes.skew[n] < lanes.skew[least]) least = n;
      most = (least + 1) % 8;
      for (int n = 0; n < 8; n++) if (n != least && lanes.skew[n] > lanes.skew[most]) most = n;
      lanes.skew[least] = 0;
      lanes.skew[most] = 3;
    end

    // the block's lanes first align about 1 us in, long after the host has begun to acknowledge
    if (test == "reset_core") lanes.marker_offset = 24;
    lanes.start();

    power_on();
    case (test)
      "workload":    run_workload();
      "skew":        run_skew();
      "reset_core":  run_reset_core();
      "reset_lane":  run_reset_lane();
      "reset_tx":    run_reset_tx();
      "reset_model": run_reset_model();
      "reset_ring":  run_reset_ring();
      "link_errors": run_link_errors();
      "lane_flag":   run_lane_flag();
      "credit":      run_credit();
      "tx_full":     run_tx_full();
      "core_stall":  run_core_stall();
      default:       bench_fail($sformatf("unknown test %s", test));
    endcase
    finish_checks();
    $display("%s: %0d requests (%0d decode errors), %0d responses, %0d host flits (%0d replayed, %0d control), %0d block flits (%0d duplicates), %0d markers, %0.0f ns",
             test, board.total_sent, board.decode_errors, host.responses, host.data_sent, host.replays_sent,
             host.ctrl_sent, receiver.flits, host.duplicates, receiver.markers, $realtime);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #0.02;
    while ($realtime < watchdog_ns) #100.0;
    bench_fail($sformatf("watchdog: %s still running after %0.0f ns; %s; endpoint took %0d requests, holds %0d, sent %0d response beats",
                         test, watchdog_ns, host.report(), endpoint.requests_received, endpoint.pending.size(),
                         endpoint.response_beats));
  end

  // clocks
  initial begin : core_clock
    real edge_ns;
    core_clk = 1'b0;
    #0.01;
    edge_ns = $realtime;
    forever begin
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
      if (!core_clk && !core_running) begin
        wait (core_running);
        edge_ns = $realtime;
      end
    end
  end

  initial begin : transmit_clock
    real edge_ns;
    tx_clk = 1'b0;
    #0.01;
    edge_ns = $realtime + 0.37;
    forever begin
      edge_ns += tx_period_ns / 2.0;
      #(edge_ns - $realtime);
      tx_clk = ~tx_clk;
      if (!tx_clk && !tx_running) begin
        wait (tx_running);
        edge_ns = $realtime;
      end
    end
  end

  initial begin : model_clock
    model_clk = 1'b0;
    #1.3;
    forever #4.0 model_clk = ~model_clk;
  end

  initial begin : ring_clock
    ring_clk = 1'b0;
    #2.9;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // receive lanes, each on its own clock
  for (genvar n = 0; n < 8; n++) begin : g_lane
    initial begin
      real edge_ns;
      real half_ns;
      bit shared;
      lane_clock[n] = 1'b0;
      #0.01;
      half_ns = 0.5 / (1.0 + lane_ppm[n] * 1.0e-6);
      edge_ns = $realtime + lane_phase_ns[n];
      forever begin
        edge_ns += half_ns;
        #(edge_ns - $realtime);
        lane_clock[n] = ~lane_clock[n];

        // a lane joins the shared clock by stretching a low phase, so no pulse is shortened
        if (!lane_clock[n] && lanes_shared && !shared) begin
          shared = 1'b1;
          half_ns = 0.5;
          edge_ns = $ceil(edge_ns + 0.25) + 0.25 - half_ns;
        end
      end
    end

    always @(posedge lane_clock[n]) begin
      lane_word_t word;
      word = lanes.next_word(n);
      #(DRIVE_DELAY_NS);
      lane_word[n] = word;
    end

    assign rx_clk[n] = lane_clock[n];
    assign rx_valid[n] = lane_word[n].valid;
    assign rx_ctl[n] = lane_word[n].ctl;
    assign rx_data[32*n +: 32] = lane_word[n].data;
  end

  // transmit lanes
  always @(posedge tx_clk) receiver.take(tx_ctl, tx_data);

  // model streams
  // a core reset between two model_clk edges still counts, so its falling edge is kept
  always @(negedge core_rst_n) core_reset_fell = 1'b1;

  always @(posedge model_clk) begin
    endpoint.step(!model_rst_n, !core_rst_n || core_reset_fell, model_req_valid, model_req_data, model_req_last,
                  model_rsp_ready);
    core_reset_fell = 1'b0;
    #(DRIVE_DELAY_NS);
    endpoint_ready = endpoint.request_ready;
    endpoint_valid = endpoint.response_valid;
    endpoint_data = endpoint.response_data;
    endpoint_last = endpoint.response_last;
  end

  assign model_req_ready = endpoint_ready;
  assign model_rsp_valid = endpoint_valid;
  assign model_rsp_data = endpoint_data;
  assign model_rsp_last = endpoint_last;

  // trace bus latency
  always @(posedge core_clk) begin
    if (trace_cycles >= 3 && trace_out != trace_seen[1])
      bench_fail($sformatf("trace_out %h is not trace_in of two core_clk cycles earlier (%h)", trace_out,
                           trace_seen[1]));
    trace_seen[1] = trace_seen[0];
    trace_seen[0] = trace_in;
    if (trace_cycles < 3) trace_cycles++;
    #(DRIVE_DELAY_NS);
    trace_in = 272'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  end

  // the resets fall before the first clock edge, so the asynchronous assertion acts from any start state
  task automatic power_on();
    core_rst_n = 1'b1;
    rx_rst_n = 8'hFF;
    tx_rst_n = 1'b1;
    model_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    // the credit run goes with the reset synchronizers bypassed, as in test mode
    test_mode = (test == "credit");
    scan_in = 16'h0000;
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    tx_rst_n = 1'b0;
    model_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.0;
    for (int n = 0; n < 8; n++) begin
      #(real'($urandom_range(700)) / 1000.0);
      rx_rst_n[n] = 1'b1;
    end
    #0.3 tx_rst_n = 1'b1;
    #0.6 model_rst_n = 1'b1;
    #0.2 ring_rst_n = 1'b1;
    #0.4 core_rst_n = 1'b1;
    #10.0 receiver.active = 1'b1;
  endtask

  // the first marker slot may come almost a whole marker interval after the resets
  task automatic wait_link_up();
    real start_ns;
    start_ns = $realtime;
    while (host.state != host_link::LINK_UP) begin
      #10.0;
      if ($realtime - start_ns > 3000.0)
        bench_fail($sformatf("restart handshake: link not up 3 us after power-up, host %s",
                             host.state == host_link::LINK_DOWN ? "heard no RESTART" :
                             "still waits for an acknowledged RESTART"));
    end
  endtask

  task automatic wait_completed(int count);
    while (board.total_completed < count) #10.0;
  endtask

  task automatic wait_drained();
    real start_ns;
    while (board.budget_left() > 0 || board.outstanding_count() > 0) #20.0;
    while (host.unacked() > 0 || host.replaying) #20.0;

    // endpoint idle, FLUSH included
    start_ns = $realtime;
    while (endpoint.pending.size() > 0 || endpoint.sending || endpoint.flushes_open > 0 || endpoint.expect_flush) begin
      #20.0;
      if ($realtime - start_ns > 3000.0)
        bench_fail($sformatf("endpoint not idle 3 us after the last response: %0d held, FLUSH %s",
                             endpoint.pending.size(),
                             endpoint.expect_flush ? "never sent" : endpoint.flushes_open > 0 ? "unanswered" : "done"));
    end
    #300.0;
  endtask

  // every flit so far acknowledged
  task automatic settle();
    int last;
    last = (host.tx_next - 1) & 1023;
    while (seq_diff(host.tx_acked, last) >= 512 || host.gap_naked || host.nak_pending || host.replaying) #10.0;
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    ring.read_register(address, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring.read_register(address, value);
    if (value != expected)
      bench_fail($sformatf("%s (register %02h) reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic check_counters_clear();
    expect_register(REG_CRC_ERRORS, 16'h0000, "CRC_ERRORS");
    expect_register(REG_SEQ_ERRORS, 16'h0000, "SEQ_ERRORS");
    expect_register(REG_NAKS_SENT, 16'h0000, "NAKS_SENT");
    expect_register(REG_NAKS_RECEIVED, 16'h0000, "NAKS_RECEIVED");
    expect_register(REG_TIMEOUT_REPLAYS, 16'h0000, "TIMEOUT_REPLAYS");
    expect_register(REG_REALIGNS, 16'h0000, "REALIGNS");
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW");
    if (host.gaps != 0 || host.timeouts != 0 || host.naks_delivered != 0)
      bench_fail($sformatf("host saw %0d sequence gaps, had %0d replay timeouts and sent %0d NAKs on a clean link",
                           host.gaps, host.timeouts, host.naks_delivered));
    if (host.duplicates != 0)
      bench_fail($sformatf("host got %0d duplicate DATA flits on a clean link", host.duplicates));
  endtask

  task automatic finish_checks();
    logic [15:0] status;
    if (board.outstanding_count() != 0 || board.budget_left() != 0)
      bench_fail($sformatf("%0d requests never completed, %0d never sent", board.outstanding_count(),
                           board.budget_left()));
    if (board.must_fail.num() != 0)
      bench_fail($sformatf("%0d requests held by the endpoint at the model reset did not end with status 14",
                           board.must_fail.num()));
    read_register(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      bench_fail($sformatf("STATUS %h: link not aligned and up at the end", status));
    if (status[10:2] != 0)
      bench_fail($sformatf("STATUS %h: %0d tags still in use after every response", status, status[10:2]));
    expect_register(REG_ID, 16'hC5A1, "ID");
  endtask

  task automatic set_traffic(int per_vl, int gap);
    for (int v = 0; v < 4; v++) board.budget[v] = per_vl;
    host.request_gap = gap;
  endtask

  task automatic set_endpoint(int latency_min, int latency_max, int ready_percent);
    endpoint.latency_min = latency_min;
    endpoint.latency_max = latency_max;
    endpoint.ready_percent = ready_percent;
  endtask

  task automatic run_workload();
    longint start_cycle;
    longint cycles;
    int start_requests;
    int start_responses;
    int sent_before;
    int request_rate;
    int response_rate;
    int figure;

    watchdog_ns = 30000.0;

    // a fixed latency keeps the endpoint from ever being the reason for a bubble
    set_traffic(84, 0);
    set_endpoint(4, 4, 100);
    wait_link_up();

    // steady-state window after warm-up
    while (endpoint.requests_received < 64) @(posedge model_clk);
    start_cycle = endpoint.cycle;
    start_requests = endpoint.request_beats;
    start_responses = endpoint.response_beats;
    while (endpoint.requests_received < 256) @(posedge model_clk);
    cycles = endpoint.cycle - start_cycle;
    request_rate = int'((endpoint.request_beats - start_requests) * 1000 / cycles);
    response_rate = int'((endpoint.response_beats - start_responses) * 1000 / cycles);
    figure = (request_rate < response_rate) ? request_rate : response_rate;
    $display("workload: request stream %0d, response stream %0d beats per 1000 model_clk cycles over %0d cycles",
             request_rate, response_rate, cycles);
    $display("FIGURE model_beats_per_kcycle %0d", figure);
    if (figure < 1000)
      bench_fail($sformatf("model streams carry %0d beats per 1000 model_clk cycles, below one a cycle", figure));

    wait_drained();

    // a VL1 request sent inside a VL0 burst reaches the endpoint in its turn, with tags to spare
    board.overtake_limit = 4;
    sent_before = board.total_sent;
    board.budget[0] = 150;
    while (board.total_sent < sent_before + 4) #1.0;
    board.budget[1] = 1;
    wait_drained();
    board.overtake_limit = 0;

    trickle();
    check_counters_clear();
    if (host.responses <= 256 || host.data_sent <= 256)
      bench_fail("workload did not pass 256 flits in each direction");
    if (host.responses != board.total_sent)
      bench_fail($sformatf("host got %0d responses for %0d requests", host.responses, board.total_sent));
  endtask

  task automatic run_skew();
    logic [15:0] value;
    logic [15:0] peak [8];
    int fastest;
    int cleared;
    int realigns;

    watchdog_ns = 25000.0;
    lanes.valid_gap_percent = 50;
    set_traffic(70, 22);
    set_endpoint(4, 40, 85);
    wait_link_up();
    wait_drained();

    // a buffer of 10 or 12 words
    fastest = 0;
    for (int n = 0; n < 8; n++) begin
      read_register(REG_EB_PEAK + 8'(n), peak[n]);
      $display("skew: lane %0d skew %0d words, %0.0f ppm, %0d IDLE words inserted, peak occupancy %0d", n,
               lanes.skew[n], lane_ppm[n], lanes.inserted[n], peak[n]);
      if (peak[n] == 0 || peak[n] > 12)
        bench_fail($sformatf("EB_PEAK of lane %0d reads %0d after traffic", n, peak[n]));
      if (lane_ppm[n] > lane_ppm[fastest]) fastest = n;
    end

    // a write clears its own lane's peak alone, and no peak falls otherwise
    cleared = $urandom_range(7);
    ring.write_register(REG_EB_PEAK + 8'(cleared), 16'h0000);
    for (int n = 0; n < 8; n++) begin
      read_register(REG_EB_PEAK + 8'(n), value);
      if (n == cleared ? value > peak[n] : value < peak[n])
        bench_fail($sformatf("EB_PEAK of lane %0d went from %0d to %0d after a write to lane %0d", n, peak[n], value,
                             cleared));
    end
    if (lanes.inserted[fastest] < 2)
      bench_fail("skew run too short: the fastest lane needed fewer than two IDLE insertions");
    read_register(REG_EB_OVERFLOW, value);
    if (value != 16'h0000)
      bench_fail($sformatf("EB_OVERFLOW %h: an elastic buffer overflowed", value));
    check_counters_clear();

    // lane 0, three words ahead of lanes 1 and 4, slips one word further, and four idle slots come before the
    // last slot ahead of the marker slot, so that lane 0's MARKER waits for lanes 1 and 4 to refill after the gap
    set_traffic(12, 22);
    host.fill_idle = 1'b1;
    lanes.gap_before_marker = 4;
    for (int i = 0; i < 2; i++) begin
      wait_before_marker(40 + 9 * i);
      lanes.data_as_idle[0] = 1'b1;
      check_flag_recovery("data taken as IDLE on lane 0", 1'b1);
    end
    lanes.gap_before_marker = 0;
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW after the data words taken as IDLE");

    // lost MARKERs on a full link, on the lanes with the most and the least skew
    realigns = 2;
    lose_marker_word(1, realigns);
    lose_marker_word(0, realigns);
    host.fill_idle = 1'b0;
    wait_drained();
    expect_register(REG_REALIGNS, 16'(realigns), "REALIGNS after the lost MARKERs");
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW after the lost MARKERs");
  endtask

  task automatic run_reset_core();
    bit accepted;
    bit accepted_during;
    logic [15:0] result;

    watchdog_ns = 30000.0;
    set_traffic(45, 12);
    set_endpoint(10, 60, 80);
    wait_link_up();
    $display("reset_core: host acknowledging from %0.1f ns, link up at %0.1f ns, first marker slot %0d", host.acking_ns,
             $realtime, lanes.marker_at_or_after(0));
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd1500);
    ring.write_register(REG_SCRATCH, 16'h5A5A);
    while (board.total_completed < 40 || endpoint.pending.size() < 3) #10.0;

    #(real'($urandom_range(999)) / 1000.0);
    core_rst_n = 1'b0;
    host.restart_due_ns = $realtime + 10.0;
    $display("reset_core: core reset at %0.3f ns with %0d requests outstanding", $realtime,
             board.outstanding_count());
    fork
      begin
        #40.0;
        ring.access(1'b1, 2'd0, REG_SCRATCH, 16'h1234, accepted_during, result);
        side_access_done = 1'b1;
      end
    join_none
    #(120.0 + real'($urandom_range(999)) / 1000.0);
    core_rst_n = 1'b1;

    // access in the first cycle
    ring.access(1'b1, 2'd0, REG_SCRATCH, 16'h4321, accepted, result);
    while (!side_access_done) #10.0;
    if (accepted_during)
      bench_fail("ring node accepted a write while the core domain was in reset");
    scratch_expected = accepted ? 16'h4321 : 16'h0000;
    $display("reset_core: ring write in the first cycle after the reset %s", accepted ? "accepted" : "passed on");

    wait_restart(1, "the first core reset");
    wait_drained();
    expect_register(REG_SCRATCH, scratch_expected, "SCRATCH after the core reset");
    expect_register(REG_REPLAY_TIMEOUT, 16'd1024, "REPLAY_TIMEOUT after the core reset");
    $display("reset_core: %0d requests dropped, %0d stale endpoint answers discarded, %0d FLUSH requests",
             board.aborted_count, endpoint.late_answers, endpoint.flushes);
    if (host.restarts != 1)
      bench_fail($sformatf("host saw %0d link restarts, expected one", host.restarts));
    if (endpoint.flushes != 2)
      bench_fail($sformatf("endpoint saw %0d FLUSH requests, expected one per reset (2)", endpoint.flushes));
    if (endpoint.late_answers == 0)
      bench_fail("the core reset left no endpoint answer to discard");

    // core resets shorter than a model_clk cycle, each with requests in flight
    for (int i = 0; i < 5; i++) begin
      set_traffic(6, 4);
      while (endpoint.pending.size() < 2) #2.0;
      #(real'($urandom_range(7999)) / 1000.0);
      core_rst_n = 1'b0;
      host.restart_due_ns = $realtime + 10.0;
      #(0.5 + real'($urandom_range(1000)) / 1000.0);
      core_rst_n = 1'b1;
      wait_restart(i + 2, $sformatf("short core reset %0d", i + 1));
    end
    wait_drained();
    if (host.restarts != 6 || endpoint.flushes != 7)
      bench_fail($sformatf("%0d link restarts and %0d FLUSH requests after six core resets", host.restarts,
                           endpoint.flushes));

    restart_race();
    older_flush_answer(1'b1);
    queued_flush_answers(1'b1);
    held_flush_core_reset();
  endtask

  // a core reset is followed by a marker slot within one marker interval, and the link comes up soon after
  task automatic wait_restart(int restarts, string what);
    real start_ns;
    start_ns = $realtime;
    while (host.restarts < restarts || host.state != host_link::LINK_UP) begin
      #10.0;
      if ($realtime - start_ns > 2500.0)
        bench_fail($sformatf("restart handshake: link not up 2.5 us after %s, host %s", what,
                             host.restarts < restarts ? "heard no RESTART" : "still waits for an acknowledged RESTART"));
    end
  endtask

  // core resets far enough ahead of a marker slot that every RESTART the block decodes carries the acknowledge,
  // each cut while request beats are offered; the last loses the block's first acknowledge on the wire
  task automatic restart_race();
    int restarts;
    int distance;
    int marker;
    int acking_slot;
    real reset_ns;

    set_endpoint(10, 40, 100);
    for (int i = 0; i < 5; i++) begin
      distance = $urandom_range(900, 300);
      reset_ns = $realtime;
      while (1024 - (lanes.built + lanes.marker_offset) % 1024 > distance
             || 1024 - (lanes.built + lanes.marker_offset) % 1024 < 250 || !model_req_valid) begin
        #0.5;
        if (board.budget_left() == 0) set_traffic(2, 4);
        if ($realtime - reset_ns > 2500.0)
          bench_fail("restart handshake: no request offered to the endpoint within 2.5 us");
      end
      marker = lanes.marker_at_or_after(lanes.built);
      distance = marker - lanes.built;
      restarts = host.restarts;
      if (i == 4) host.restart_acks_lost = 1;

      core_rst_n = 1'b0;
      host.restart_due_ns = $realtime + 10.0;
      reset_ns = $realtime;
      #(2.0 + real'($urandom_range(78000)) / 1000.0);
      core_rst_n = 1'b1;

      while (host.state == host_link::LINK_UP) begin
        #1.0;
        if ($realtime - reset_ns > 500.0)
          bench_fail("restart handshake: host heard no RESTART within 500 ns of a core reset");
      end
      acking_slot = lanes.built;
      if (acking_slot + 16 > marker)
        bench_fail($sformatf("restart handshake: host acknowledging only from slot %0d, marker slot %0d", acking_slot,
                             marker));
      while (host.restarts == restarts || host.state != host_link::LINK_UP) begin
        #5.0;
        if ($realtime - reset_ns > real'(distance) + 1500.0)
          bench_fail($sformatf("restart handshake: link not up %0.0f ns after core reset %0d (marker slot %0d slots after the reset, host acknowledging since slot %0d%s)",
                               $realtime - reset_ns, i + 1, distance, acking_slot,
                               host.restart_acks_dropped > 0 ? ", the block's first acknowledge lost" : ""));
      end
      $display("reset_core: restart %0d up %0.0f ns after the reset, host acknowledging %0d slots before the marker slot",
               i + 1, $realtime - reset_ns, marker - acking_slot);
    end
    if (host.restart_acks_dropped != 1)
      bench_fail("restart handshake: the block's first acknowledge was never dropped on the wire");
    wait_drained();
  endtask

  // the endpoint answers the FLUSH of one reset after a second reset, while the second FLUSH still waits
  task automatic older_flush_answer(bit core);
    int flushes;
    int answers;
    int sent;
    real start_ns;

    bench_item = core ? "older FLUSH answer after a core reset" : "older FLUSH answer after a model reset";
    set_endpoint(4, 12, 100);
    set_traffic(16, 6);
    start_ns = $realtime;
    while (endpoint.pending.size() < 2) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail("no request at the endpoint within 2 us");
    end

    endpoint.hold_flush = 1'b1;
    flushes = endpoint.flushes;
    #(real'($urandom_range(7999)) / 1000.0);
    model_rst_n = 1'b0;
    board.model_reset_ns = $realtime;
    #(60.0 + real'($urandom_range(999)) / 1000.0);
    model_rst_n = 1'b1;
    start_ns = $realtime;
    while (endpoint.flushes == flushes) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail("first FLUSH not at the endpoint within 2 us");
    end

    // the second FLUSH waits in the block while the first is answered
    endpoint.refuse_requests = 1'b1;
    #(10.0 + real'($urandom_range(40000)) / 1000.0);
    if (core) begin
      core_rst_n = 1'b0;
      host.restart_due_ns = $realtime + 10.0;
      #(20.0 + real'($urandom_range(60000)) / 1000.0);
      core_rst_n = 1'b1;
    end else begin
      model_rst_n = 1'b0;
      board.model_reset_ns = $realtime;
      #(60.0 + real'($urandom_range(999)) / 1000.0);
      model_rst_n = 1'b1;
    end
    #100.0;
    answers = endpoint.flush_answers;
    endpoint.hold_flush = 1'b0;
    start_ns = $realtime;
    while (endpoint.flush_answers == answers) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail("first FLUSH not answered within 2 us");
    end
    endpoint.hold_flush = 1'b1;
    repeat (16) @(posedge model_clk);
    endpoint.refuse_requests = 1'b0;

    // the second FLUSH stays unanswered until requests wait behind it
    start_ns = $realtime;
    while (endpoint.flushes < flushes + 2 || host.state != host_link::LINK_UP) begin
      #5.0;
      if ($realtime - start_ns > 2500.0) bench_fail("second FLUSH not at the endpoint or link not up within 2.5 us");
    end
    sent = board.total_sent;
    set_traffic(16, 6);
    start_ns = $realtime;
    while (board.total_sent < sent + 4) begin
      #5.0;
      if ($realtime - start_ns > 2000.0) bench_fail("host sent no request within 2 us of the second FLUSH");
    end
    #300.0;
    $display("%s: second FLUSH held %0.0f ns with %0d requests sent meanwhile", bench_item, $realtime - start_ns,
             board.total_sent - sent);
    endpoint.hold_flush = 1'b0;
    wait_drained();
    bench_item = "";
  endtask

  // the endpoint takes the FLUSH of a second reset while it still holds the answer to the first, and then
  // answers both in order, the second a few microseconds after the first
  task automatic queued_flush_answers(bit core);
    int flushes;
    int answers;
    int sent;
    int requests;
    real start_ns;

    bench_item = core ? "FLUSH answers in order across a model and a core reset"
                      : "FLUSH answers in order across two model resets";
    set_endpoint(4, 12, 100);
    set_traffic(16, 6);
    start_ns = $realtime;
    while (endpoint.pending.size() < 2) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail("no request at the endpoint within 2 us");
    end

    endpoint.hold_flush = 1'b1;
    endpoint.flush_pass = 0;
    flushes = endpoint.flushes;
    #(real'($urandom_range(7999)) / 1000.0);
    model_rst_n = 1'b0;
    board.model_reset_ns = $realtime;
    #(50.0 + real'($urandom_range(999)) / 1000.0);
    model_rst_n = 1'b1;
    start_ns = $realtime;
    while (endpoint.flushes == flushes) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail("first FLUSH not at the endpoint within 2 us");
    end

    // second reset at once
    if (core) begin
      core_rst_n = 1'b0;
      host.restart_due_ns = $realtime + 10.0;
      #(50.0 + real'($urandom_range(999)) / 1000.0);
      core_rst_n = 1'b1;
    end else begin
      model_rst_n = 1'b0;
      board.model_reset_ns = $realtime;
      #(50.0 + real'($urandom_range(999)) / 1000.0);
      model_rst_n = 1'b1;
    end

    // requests wait in the block behind both FLUSHes
    start_ns = $realtime;
    while (endpoint.flushes < flushes + 2 || host.state != host_link::LINK_UP) begin
      #5.0;
      if ($realtime - start_ns > 2500.0) bench_fail("second FLUSH not at the endpoint or link not up within 2.5 us");
    end
    sent = board.total_sent;
    set_traffic(16, 6);
    start_ns = $realtime;
    while (board.total_sent < sent + 4) begin
      #5.0;
      if ($realtime - start_ns > 2000.0) bench_fail("host sent no request within 2 us of the second FLUSH");
    end
    #200.0;

    // first answer, then the second held
    answers = endpoint.flush_answers;
    requests = endpoint.requests_received;
    endpoint.flush_pass = 1;
    start_ns = $realtime;
    while (endpoint.flush_answers == answers) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail("first FLUSH not answered within 2 us");
    end
    #1500.0;
    if (endpoint.requests_received != requests)
      bench_fail($sformatf("%0d requests reached the endpoint before the answer to the second FLUSH",
                           endpoint.requests_received - requests));
    $display("%s: second FLUSH answered %0.0f ns after the first, %0d requests waiting", bench_item,
             $realtime - start_ns, board.total_sent - sent);
    endpoint.hold_flush = 1'b0;
    wait_drained();
    bench_item = "";
  endtask

  // resets of the held-FLUSH items, each 50 ns long and asserted alone
  task automatic pulse_model_reset();
    model_rst_n = 1'b0;
    board.model_reset_ns = $realtime;
    #50.0;
    model_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    int restarts;
    restarts = host.restarts;
    core_rst_n = 1'b0;
    host.restart_due_ns = $realtime + 10.0;
    #50.0;
    core_rst_n = 1'b1;
    wait_restart(restarts + 1, "the core reset");
  endtask

  task automatic wait_flush_taken(int number, string what);
    real start_ns;
    start_ns = $realtime;
    while (endpoint.flushes < number) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail($sformatf("%s not at the endpoint within 2 us", what));
    end
  endtask

  task automatic wait_flush_answers(int answers, string what);
    real start_ns;
    start_ns = $realtime;
    while (endpoint.flush_answers < answers) begin
      #2.0;
      if ($realtime - start_ns > 2000.0) bench_fail($sformatf("%s not answered within 2 us", what));
    end
  endtask

  // none of these may reach the endpoint while the latest FLUSH is held
  task automatic send_while_held(int per_vl, string what);
    int sent;
    int requests;
    int seen;
    real start_ns;
    sent = board.total_sent;
    requests = endpoint.requests_received;
    set_traffic(per_vl, 2);
    start_ns = $realtime;
    while (board.total_sent < sent + 4 * per_vl) begin
      #5.0;
      if ($realtime - start_ns > 3000.0) bench_fail($sformatf("host sent only %0d of the %s within 3 us",
                                                              board.total_sent - sent, what));
    end

    // a block that ends its wait early keeps sending, and the held answers must come after the last request
    do begin
      seen = endpoint.requests_received;
      #300.0;
    end while (endpoint.requests_received != seen);
    if (endpoint.requests_received != requests)
      bench_fail($sformatf("%0d of the %s reached the endpoint before the answer to the latest FLUSH",
                           endpoint.requests_received - requests, what));
  endtask

  task automatic wait_held_requests(int count);
    real start_ns;
    start_ns = $realtime;
    while (endpoint.held_requests() < count) begin
      #5.0;
      if ($realtime - start_ns > 2000.0)
        bench_fail($sformatf("%0d of %0d requests at the endpoint within 2 us", endpoint.held_requests(), count));
    end
  endtask

  // new requests wait for the latest FLUSH after the older one is answered, and take every tag, those of the
  // held requests included. the held answers carry a good status, so only the discard keeps them off the host.
  task automatic stale_answers_behind_flush(int older);
    int latest;
    int answers;
    int late;
    int reused;
    real start_ns;
    logic [15:0] status;

    // sixteen requests held
    endpoint.hold_new_requests = 1'b1;
    set_traffic(4, 6);
    wait_held_requests(16);

    // latest FLUSH held, older one answered
    latest = endpoint.flushes + 1;
    endpoint.hold_new_flushes = 1'b1;
    pulse_model_reset();
    wait_flush_taken(latest, "FLUSH of the last model reset");
    answers = endpoint.flush_answers;
    endpoint.release_flush(older);
    wait_flush_answers(answers + 1, "older FLUSH");

    // new requests
    send_while_held(64, "new requests");
    read_register(REG_STATUS, status);
    if (status[10:2] != 256)
      bench_fail($sformatf("STATUS %h: %0d tags in use, so the new requests did not take every tag", status,
                           status[10:2]));

    // held answers first, then the latest FLUSH and the new requests
    late = endpoint.late_answers;
    reused = endpoint.late_tags_reused;
    endpoint.release_requests(1'b1);
    start_ns = $realtime;
    while (endpoint.late_answers < late + 16 || endpoint.sending) begin
      #5.0;
      if ($realtime - start_ns > 2000.0) bench_fail("held requests not answered within 2 us");
    end
    endpoint.release_flush(latest);
    endpoint.hold_new_flushes = 1'b0;
    endpoint.hold_new_requests = 1'b0;
    endpoint.release_requests();
    wait_drained();
    $display("%s: %0d held answers, %0d of their tags on new requests", bench_item, endpoint.late_answers - late,
             endpoint.late_tags_reused - reused);
    if (endpoint.late_tags_reused == reused)
      bench_fail("no new request reached the endpoint with the tag of a held answer");
  endtask

  // B held from a model reset, C of a core reset answered at once, D of the next model reset
  task automatic held_flush_core_reset();
    int older;
    int answers;

    bench_item = "older FLUSH answer after a model, a core and a model reset";
    watchdog_ns = $realtime + 15000.0;
    set_endpoint(2, 6, 100);
    endpoint.late_status = STATUS_OK;
    endpoint.late_tags.delete();
    pulse_core_reset();
    wait_drained();

    // B held
    older = endpoint.flushes + 1;
    endpoint.hold_new_flushes = 1'b1;
    pulse_model_reset();
    wait_flush_taken(older, "FLUSH of the first model reset");

    // C answered at once
    endpoint.hold_new_flushes = 1'b0;
    answers = endpoint.flush_answers;
    pulse_core_reset();
    wait_flush_answers(answers + 1, "FLUSH of the core reset");

    stale_answers_behind_flush(older);
    endpoint.late_status = 4'd7;
    bench_item = "";
  endtask

  // B held from a model reset, the FLUSHes of fifteen more answered at once, D of the next one
  task automatic held_flush_model_resets();
    int older;
    int answers;

    bench_item = "older FLUSH answer after seventeen model resets";
    watchdog_ns = $realtime + 15000.0;
    set_endpoint(2, 6, 100);
    endpoint.late_status = STATUS_OK;
    endpoint.late_tags.delete();

    older = endpoint.flushes + 1;
    endpoint.hold_new_flushes = 1'b1;
    pulse_model_reset();
    wait_flush_taken(older, "FLUSH of the first model reset");
    endpoint.hold_new_flushes = 1'b0;
    for (int i = 0; i < 15; i++) begin
      answers = endpoint.flush_answers;
      pulse_model_reset();
      wait_flush_answers(answers + 1, $sformatf("FLUSH of model reset %0d", i + 2));
    end

    stale_answers_behind_flush(older);
    endpoint.late_status = 4'd7;
    bench_item = "";
  endtask

  // the endpoint answers everything in the order taken, A, C1 and B of a model, a core and a model reset
  // first, then C2 and D of a core and a model reset. the block must let no request through before D's
  // answer, and if it let the first batch through, those answers must not complete the new requests.
  task automatic in_order_flush_answers();
    int first;
    int answers;

    bench_item = "FLUSH answers in order across alternating model and core resets";
    watchdog_ns = $realtime + 15000.0;
    set_endpoint(2, 6, 100);
    endpoint.late_status = STATUS_OK;
    pulse_core_reset();
    wait_drained();

    // A, C1 and B held
    endpoint.in_order = 1'b1;
    endpoint.hold_new_flushes = 1'b1;
    first = endpoint.flushes + 1;
    pulse_model_reset();
    wait_flush_taken(first, "FLUSH A");
    pulse_core_reset();
    wait_flush_taken(first + 1, "FLUSH C1");
    pulse_model_reset();
    wait_flush_taken(first + 2, "FLUSH B");

    // A answered
    answers = endpoint.flush_answers;
    endpoint.hold_new_requests = 1'b1;
    endpoint.release_flush(first);
    wait_flush_answers(answers + 1, "FLUSH A");
    send_while_held(4, "first requests");

    // C2 and D held, C1 and B answered
    pulse_core_reset();
    wait_flush_taken(first + 3, "FLUSH C2");
    pulse_model_reset();
    wait_flush_taken(first + 4, "FLUSH D");
    endpoint.release_flush(first + 1);
    endpoint.release_flush(first + 2);
    wait_flush_answers(answers + 3, "FLUSHes C1 and B");
    send_while_held(4, "new requests");

    // the rest in order
    endpoint.release_requests();
    endpoint.release_flush(first + 3);
    endpoint.release_flush(first + 4);
    endpoint.hold_new_flushes = 1'b0;
    endpoint.hold_new_requests = 1'b0;
    wait_drained();
    endpoint.in_order = 1'b0;
    endpoint.late_status = 4'd7;
    bench_item = "";
  endtask

  // a lane outage clear of the marker slots
  task automatic wait_between_markers();
    while ((lanes.built + lanes.marker_offset) % 1024 < 100 || (lanes.built + lanes.marker_offset) % 1024 > 500)
      #5.0;
  endtask

  task automatic pulse_lane_reset(int lane, real duration_ns);
    wait_between_markers();
    rx_rst_n[lane] = 1'b0;
    $display("reset_lane: lane %0d reset at %0.3f ns for %0.0f ns", lane, $realtime, duration_ns);
    #(duration_ns + real'($urandom_range(999)) / 1000.0);
    rx_rst_n[lane] = 1'b1;
  endtask

  // lane resets that begin up to sixteen slots before a marker slot while the other lanes run aligned, each
  // held 20 to 600 ns, with offsets and hold times spread over their ranges
  // the host fills every idle slot with a control flit, since the buffers of the waiting lanes fill only as fast
  // as words arrive
  task automatic resets_before_marker(int count);
    int first;
    int lane;
    int slots;
    int recovered;
    real hold_ns;
    logic [15:0] value;

    set_traffic(100, 30);
    host.fill_idle = 1'b1;
    first = $urandom_range(7);
    for (int i = 0; i < count; i++) begin
      lane = (first + 3 * i) % 8;
      slots = $urandom_range(16 * (i + 1) / count, 16 * i / count);
      hold_ns = 20.0 + real'($urandom_range(580 * ((7 * i) % count + 1) / count, 580 * ((7 * i) % count) / count));
      wait_before_marker(slots);
      #(real'($urandom_range(999)) / 1000.0);
      bench_item = $sformatf("lane %0d reset %0d slots before marker slot %0d for %0.0f ns", lane, slots,
                             lanes.marker_at_or_after(lanes.built), hold_ns);
      rx_rst_n[lane] = 1'b0;
      #(hold_ns);
      rx_rst_n[lane] = 1'b1;

      // aligned again once the next marker slot has passed
      recovered = lanes.marker_at_or_after(lanes.built);
      while (lanes.built <= recovered) #5.0;
      #100.0;
      read_register(REG_STATUS, value);
      if (!value[0]) bench_fail($sformatf("lanes not aligned 100 ns after marker slot %0d", recovered));
      read_register(REG_EB_OVERFLOW, value);
      if (value != 16'h0000) bench_fail($sformatf("EB_OVERFLOW reads %h", value));
      $display("reset_lane: %s, aligned by slot %0d", bench_item, recovered);
    end
    bench_item = "";
    host.fill_idle = 1'b0;
    set_traffic(0, 12);
    wait_drained();
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW after the lane resets before a marker slot");
  endtask

  // the seven running lanes wait at their MARKER for lane 0, which misses at least two marker slots
  task automatic hold_lane_across_marker();
    string what;
    logic [15:0] value;
    int first_marker;

    what = "lane 0 held in reset 2.6 us across a marker slot";
    set_traffic(30, 12);
    wait_between_markers();
    first_marker = lanes.marker_at_or_after(lanes.built);
    rx_rst_n[0] = 1'b0;
    $display("reset_lane: lane 0 reset at %0.3f ns for 2600 ns", $realtime);
    #2600.0;
    if (lanes.built <= first_marker) bench_fail($sformatf("%s: no marker slot passed", what));
    rx_rst_n[0] = 1'b1;

    read_register(REG_EB_OVERFLOW, value);
    if (value != 16'h0000) bench_fail($sformatf("EB_OVERFLOW %h after %s", value, what));
    wait_drained();
    expect_register(REG_EB_OVERFLOW, 16'h0000, $sformatf("EB_OVERFLOW after the recovery from %s", what));
  endtask

  // every domain reset again, then released in the order tx, model, ring, core and lanes 4, 5, 0, 7, 6, 2, 1, 3
  // the MARKER reaches lane 4 about 3 ns after its release, so lane 4 waits at it and lane 3, released last,
  // misses it
  task automatic ordered_power_up();
    string what;
    int order [8] = '{4, 5, 0, 7, 6, 2, 1, 3};
    int marker;
    real start_ns;
    logic [15:0] value;

    what = "power-up with the lanes released in the order 4, 5, 0, 7, 6, 2, 1, 3";
    marker = lanes.marker_at_or_after(lanes.built + 200);
    while (lanes.position[4] != marker - 72 + lanes.skew[4]) @(posedge lane_clock[4]);
    #0.02;

    receiver.active = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    tx_rst_n = 1'b0;
    model_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host.restart_due_ns = $realtime + 10.0;
    $display("reset_lane: every domain reset at %0.3f ns, marker slot %0d", $realtime, marker);
    #60.0;
    tx_rst_n = 1'b1;
    #1.6 model_rst_n = 1'b1;
    #1.6 ring_rst_n = 1'b1;
    #1.6 core_rst_n = 1'b1;
    foreach (order[i]) begin
      #1.6;
      rx_rst_n[order[i]] = 1'b1;
    end
    receiver.transmit_reset();
    #10.0 receiver.active = 1'b1;

    #100.0;
    read_register(REG_EB_OVERFLOW, value);
    if (value != 16'h0000) bench_fail($sformatf("EB_OVERFLOW %h after the %s", value, what));
    start_ns = $realtime;
    while (host.restarts == 0 || host.state != host_link::LINK_UP) begin
      #10.0;
      if ($realtime - start_ns > 3000.0) bench_fail($sformatf("%s: link not up again within 3 us", what));
    end
  endtask

  task automatic run_reset_lane();
    logic [15:0] value;
    logic [15:0] overflow;

    watchdog_ns = 36000.0;
    set_traffic(60, 12);
    set_endpoint(4, 30, 90);
    wait_link_up();
    wait_completed(30);
    pulse_lane_reset(2, 20.0);
    #1200.0;
    pulse_lane_reset(6, 150.0);
    wait_drained();

    read_register(REG_EB_OVERFLOW, value);
    if (value != 16'h0000)
      bench_fail($sformatf("EB_OVERFLOW %h after the lane resets", value));
    read_register(REG_REALIGNS, value);
    $display("reset_lane: %0d realigns, %0d block NAKs, %0d host flits replayed", value, host.block_naks,
             host.replays_sent);
    if (host.block_naks < 2)
      bench_fail($sformatf("block sent %0d NAKs, fewer than one per lane reset", host.block_naks));

    resets_before_marker(5);
    hold_lane_across_marker();
    ordered_power_up();

    // twenty stray words on one lane overflow a buffer, and only a lane reset clears the flag
    board.budget[1] = 20;
    lanes.extra_words[3] = 20;
    #2500.0;
    read_register(REG_EB_OVERFLOW, overflow);
    $display("reset_lane: EB_OVERFLOW %h after twenty stray words on lane 3", overflow);
    if (overflow[7:0] == 8'h00)
      bench_fail("no elastic buffer overflow flagged after twenty stray words on one lane");
    #500.0;
    expect_register(REG_EB_OVERFLOW, overflow, "EB_OVERFLOW, sticky");
    wait_between_markers();
    rx_rst_n = ~overflow[7:0];
    #20.0;
    rx_rst_n = 8'hFF;
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW after resetting the flagged lanes");
    board.budget[2] = 20;
    wait_drained();
  endtask

  task automatic run_reset_tx();
    logic [15:0] value;

    watchdog_ns = 15000.0;
    set_traffic(45, 12);
    set_endpoint(4, 30, 90);
    wait_link_up();
    wait_completed(40);

    // each reset follows a short stop of tx_clk, so flits are queued and still arriving
    for (int i = 0; i < 3; i++) begin
      tx_running = 1'b0;
      #100.0;
      tx_running = 1'b1;

      // an odd count of picoseconds keeps the reset off a tx_clk edge, so the lanes turn IDLE at the next edge
      #(5.0 + 4.0 * i + real'($urandom_range(999) | 1) / 1000.0);
      tx_rst_n = 1'b0;
      $display("reset_tx: transmit reset at %0.3f ns", $realtime);
      @(posedge tx_clk);
      #0.1 receiver.idle_only = 1'b1;
      #(30.0 + real'($urandom_range(999)) / 1000.0);
      tx_rst_n = 1'b1;
      repeat (3) @(posedge tx_clk);
      #0.1;
      receiver.idle_only = 1'b0;
      receiver.transmit_reset();
      #400.0;
    end

    wait_drained();
    read_register(REG_TIMEOUT_REPLAYS, value);
    $display("reset_tx: host saw %0d gaps and sent %0d NAKs, block replay timeouts %0d", host.gaps,
             host.naks_delivered, value);
    if (host.gaps == 0 && value == 0)
      bench_fail("the transmit resets threw away no DATA flit, so recovery went untested");
  endtask

  task automatic run_reset_model();
    watchdog_ns = 30000.0;
    set_traffic(135, 12);
    set_endpoint(20, 80, 80);
    wait_link_up();

    // tags are in their second use, so a failed tag must not show its old payload
    while (board.total_completed < 260 || endpoint.pending.size() < 4) #10.0;

    #(real'($urandom_range(999)) / 1000.0);
    model_rst_n = 1'b0;
    board.model_reset_ns = $realtime;
    $display("reset_model: model reset at %0.3f ns with %0d requests at the endpoint", $realtime,
             endpoint.pending.size());
    #(40.0 + real'($urandom_range(999)) / 1000.0);
    model_rst_n = 1'b1;

    wait_drained();
    $display("reset_model: %0d held at the reset, %0d status 14 responses, %0d stale answers discarded, %0d of their tags reused",
             endpoint.held_at_model_reset, board.model_reset_errors, endpoint.late_answers, endpoint.late_tags_reused);
    if (endpoint.late_tags_reused == 0)
      bench_fail("no tag of a stale answer was reused, so the run did not test stale completion");
    if (endpoint.held_at_model_reset == 0)
      bench_fail("the model reset found no request at the endpoint");
    if (endpoint.late_answers < endpoint.held_at_model_reset)
      bench_fail("endpoint did not answer every request it held across the model reset");
    if (endpoint.flushes != 2)
      bench_fail($sformatf("endpoint saw %0d FLUSH requests, expected one per reset (2)", endpoint.flushes));

    model_reset_offered();
    cut_response();
    older_flush_answer(1'b0);
    queued_flush_answers(1'b0);
    held_flush_model_resets();
    in_order_flush_answers();
  endtask

  // model reset between two model_clk edges while a request beat is offered and model_req_ready is high
  task automatic model_reset_offered();
    real start_ns;

    bench_item = "request beat during a model reset";
    set_endpoint(4, 12, 100);
    set_traffic(16, 4);
    start_ns = $realtime;
    do begin
      @(posedge model_clk);
      #1.0;
      if ($realtime - start_ns > 2000.0) bench_fail("no request beat offered within 2 us");
    end while (!model_req_valid || !model_req_ready);
    #(real'($urandom_range(5000)) / 1000.0);
    model_rst_n = 1'b0;
    board.model_reset_ns = $realtime;
    #(60.0 + real'($urandom_range(999)) / 1000.0);
    model_rst_n = 1'b1;
    wait_drained();
    bench_item = "";
  endtask

  // model reset between the two beats of a response, whose second beat the endpoint keeps offering
  // that beat's bits 127:112 read as a FLUSH answer if the block takes it for a first beat
  task automatic cut_response();
    int beats;
    real start_ns;

    bench_item = "response cut by a model reset";
    set_endpoint(4, 12, 100);
    set_traffic(24, 6);
    endpoint.finish_cut_response = 1'b1;
    start_ns = $realtime;
    beats = endpoint.response_beats;
    forever begin
      @(posedge model_clk);
      #1.0;
      if (endpoint.on_second && !endpoint.sending_flush && endpoint.response_beats != beats) break;
      beats = endpoint.response_beats;
      if ($realtime - start_ns > 2000.0) bench_fail("no response first beat moved within 2 us");
    end
    #(real'($urandom_range(5000)) / 1000.0);
    model_rst_n = 1'b0;
    board.model_reset_ns = $realtime;
    #(60.0 + real'($urandom_range(999)) / 1000.0);
    model_rst_n = 1'b1;
    endpoint.finish_cut_response = 1'b0;

    start_ns = $realtime;
    while (endpoint.leftover_beats == 0) begin
      #2.0;
      if ($realtime - start_ns > 1000.0) bench_fail("second beat of the cut response not taken within 1 us");
    end
    if (endpoint.cut_responses != 1)
      bench_fail("the model reset cut no response");
    wait_drained();
    if (board.must_fail.num() != 0)
      bench_fail("the request whose response was cut did not end with status 14");
    bench_item = "";
  endtask

  task automatic run_reset_ring();
    bit accepted;
    bit accepted_during;
    logic [15:0] result;
    logic [15:0] value;

    watchdog_ns = 15000.0;
    set_traffic(45, 12);
    set_endpoint(4, 30, 90);
    wait_link_up();
    wait_completed(20);
    ring.write_register(REG_SCRATCH, 16'hA5C3);
    expect_register(REG_SCRATCH, 16'hA5C3, "SCRATCH");
    scratch_expected = 16'hA5C3;
    expect_register(REG_ID, 16'hC5A1, "ID");

    #(real'($urandom_range(9999)) / 1000.0);
    ring_rst_n = 1'b0;
    $display("reset_ring: ring reset at %0.3f ns", $realtime);
    fork
      begin
        #15.0;
        ring.access(1'b1, 2'd0, REG_SCRATCH, 16'h0BAD, accepted_during, result);
        side_access_done = 1'b1;
      end
    join_none
    #(60.0 + real'($urandom_range(999)) / 1000.0);
    ring_rst_n = 1'b1;

    // access in the first cycle
    ring.access(1'b1, 2'd0, REG_SCRATCH, 16'h0F0F, accepted, result);
    while (!side_access_done) #10.0;
    if (accepted) scratch_expected = 16'h0F0F;
    $display("reset_ring: ring write in the first cycle after the reset %s", accepted ? "accepted" : "passed on");

    // held read result back to zero
    accepted = 1'b0;
    for (int tries = 0; tries < 40 && !accepted; tries++) ring.access(1'b0, 2'd0, REG_ID, 16'h0000, accepted, result);
    if (!accepted) bench_fail("ring node accepts no read after the ring reset");
    if (result != 16'h0000)
      bench_fail($sformatf("first read after the ring reset returned %h, expected 0", result));
    expect_register(REG_SCRATCH, scratch_expected, "SCRATCH across the ring reset");

    wait_drained();
    check_counters_clear();
  endtask

  task automatic run_link_errors();
    int naks_before;
    logic [15:0] value;
    logic [15:0] counts [6];
    logic [15:0] timeouts_before;
    real lost_ns;
    logic [15:0] written [5];
    logic [15:0] stored [5];
    int replays;
    int duplicates_before;
    int responses_before;
    real held_ns;
    real first_ns;
    real window_ns;
    real span_ns;

    watchdog_ns = 40000.0;
    set_endpoint(4, 30, 90);
    host.consume_delay_ns = 150.0;
    wait_link_up();
    #300.0;

    // VL2 credit probe
    board.budget = '{0, 0, 90, 0};
    host.request_gap = 0;
    host.withhold[2] = 1'b1;
    host.credit_probe_vl = 2;
    while (host.received[2] < 64) #10.0;
    #300.0;
    host.credit_probe_vl = -1;
    host.release_credit(2);
    set_traffic(70, 14);

    // random faults both ways
    host.tx_drop_permille = 20;
    host.tx_corrupt_permille = 20;
    host.rx_drop_permille = 20;
    host.rx_corrupt_permille = 20;
    host.stale_permille = 60;
    host.nak_delay_max_ns = 120.0;
    #1800.0;

    // one fault of each kind
    host.force_tx_drop = 1'b1;
    #20.0;
    host.force_tx_corrupt = 1'b1;
    #20.0;
    host.force_rx_discard = 1'b1;
    host.force_stale = 1'b1;
    #100.0;
    host.tx_drop_permille = 0;
    host.tx_corrupt_permille = 0;
    host.rx_drop_permille = 0;
    host.rx_corrupt_permille = 0;
    host.stale_permille = 0;
    host.nak_delay_max_ns = 0.0;
    settle();

    // host NAK behind the block's NAK
    for (int attempt = 0; attempt < 16; attempt++) begin
      host.arm_gap(attempt % 4);
      while (host.drop_next_data || host.expecting_nak) #10.0;
      settle();
      #(real'($urandom_range(20000)) / 1000.0);
    end

    // late host NAK
    for (int i = 0; i < 3; i++) begin
      host.scripted_nak_delay_ns = 200.0;
      host.rx_drop_next_data = 1'b1;
      while (host.rx_drop_next_data) #10.0;
      #500.0;
    end

    // tx_clk this slow lets the NAK replay refill every entry that the lanes read, so the FIFO stays full
    set_traffic(30, 14);
    tx_period_ns = 16.0;
    #400.0;
    naks_before = host.naks_delivered;
    host.scripted_nak_delay_ns = 500.0;
    host.rx_drop_next_data = 1'b1;
    while (host.rx_drop_next_data) #10.0;
    #1500.0;
    tx_period_ns = 1.0;

    wait_drained();
    if (host.naks_delivered != naks_before + 1)
      bench_fail($sformatf("host sent %0d NAKs for one DATA flit lost behind a slow tx_clk, expected one",
                           host.naks_delivered - naks_before));
    $display("link_errors: host sent %0d corrupted, %0d dropped, %0d stale-field flits and %0d NAKs; discarded %0d block flits",
             host.corrupted_sent, host.dropped_sent, host.stale_sent, host.naks_delivered, host.rx_discarded);
    read_register(REG_SEQ_ERRORS, value);
    $display("link_errors: block sent %0d NAKs, SEQ_ERRORS %0d, host replay timeouts %0d", host.block_naks, value,
             host.timeouts);
    read_register(REG_TIMEOUT_REPLAYS, value);
    $display("link_errors: block replay timeouts %0d, block NAK at most %0.1f ns after the flit that opened a scripted gap",
             value, host.nak_wait_max_ns);
    if (host.corrupted_sent == 0 || host.dropped_sent == 0 || host.stale_sent == 0 || host.rx_discarded == 0)
      bench_fail("link_errors injected too few faults");
    expect_register(REG_CRC_ERRORS, 16'(host.corrupted_sent), "CRC_ERRORS");
    expect_register(REG_NAKS_SENT, 16'(host.block_naks), "NAKS_SENT");
    expect_register(REG_NAKS_RECEIVED, 16'(host.naks_delivered), "NAKS_RECEIVED");

    // a write clears its own counter and leaves the next one alone
    for (int i = 0; i < 6; i++) read_register(REG_CRC_ERRORS + 8'(i), counts[i]);
    for (int i = 0; i < 6; i++) begin
      ring.write_register(REG_CRC_ERRORS + 8'(i), 16'hFFFF);
      expect_register(REG_CRC_ERRORS + 8'(i), 16'h0000,
                      $sformatf("counter %02h after a write", REG_CRC_ERRORS + 8'(i)));
      if (i < 5)
        expect_register(REG_CRC_ERRORS + 8'(i + 1), counts[i + 1],
                        $sformatf("counter %02h after a write to %02h", REG_CRC_ERRORS + 8'(i + 1),
                                  REG_CRC_ERRORS + 8'(i)));
    end

    // only the replay timer can recover a lost last flit
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd200);
    read_register(REG_TIMEOUT_REPLAYS, timeouts_before);
    host.rx_drop_next_data = 1'b1;
    board.budget[0] = 1;
    while (host.rx_drop_next_data) #5.0;
    lost_ns = $realtime;
    while (board.outstanding_count() > 0) begin
      #5.0;
      if ($realtime - lost_ns > 600.0)
        bench_fail("a lost last response was not replayed within 600 ns with REPLAY_TIMEOUT at 200 cycles");
    end
    $display("link_errors: lost last response replayed after %0.0f ns", $realtime - lost_ns);
    read_register(REG_TIMEOUT_REPLAYS, value);
    if (value == timeouts_before)
      bench_fail("TIMEOUT_REPLAYS did not count the timer replay");

    // timeouts of 1 to 15 stored as 16
    written = '{16'd0, 16'd1, 16'd15, 16'd16, 16'd17};
    stored = '{16'd0, 16'd16, 16'd16, 16'd16, 16'd17};
    foreach (written[i]) begin
      ring.write_register(REG_REPLAY_TIMEOUT, written[i]);
      expect_register(REG_REPLAY_TIMEOUT, stored[i], $sformatf("REPLAY_TIMEOUT after a write of %0d", written[i]));
    end

    // timer replays with the ACKs held
    // replays come only between the hold and the last counter read, so more than one per 16 core
    // cycles of that span means that two of them came closer
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd1);
    held_ns = $realtime;
    host.hold_ack = 1'b1;
    read_register(REG_TIMEOUT_REPLAYS, timeouts_before);
    duplicates_before = host.duplicates;
    responses_before = host.responses;
    board.budget[0] = 1;
    while (host.responses == responses_before) begin
      #5.0;
      if ($realtime - held_ns > 2000.0) bench_fail("no response reached the host within 2 us with its ACKs held");
    end
    first_ns = $realtime;
    #1500.0;
    window_ns = $realtime - first_ns;
    host.release_ack();
    settle();
    #200.0;
    read_register(REG_TIMEOUT_REPLAYS, value);
    span_ns = $realtime - held_ns;
    replays = int'(16'(value - timeouts_before));
    $display("link_errors: %0d timer replays in %0.0f ns with REPLAY_TIMEOUT written as 1 and the ACKs held, %0d replayed flits at the host",
             replays, span_ns, host.duplicates - duplicates_before);
    if (real'(replays - 1) * 16.0 * core_period_ns > span_ns)
      bench_fail($sformatf("%0d timer replays in %0.0f ns with REPLAY_TIMEOUT written as 1: two came closer than 16 core cycles",
                           replays, span_ns));
    if (real'(replays) * 32.0 * core_period_ns < window_ns)
      bench_fail($sformatf("%0d timer replays in %0.0f ns of held ACKs, fewer than one per 32 core cycles", replays,
                           window_ns));
    if (host.duplicates == duplicates_before)
      bench_fail("no replayed flit reached the host with REPLAY_TIMEOUT written as 1");
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd1024);

    ack_at_expiry();
  endtask

  // one response flit, its ACK held for delay_ns after it reaches the host
  task automatic ack_after(real delay_ns, output bit resent);
    int responses;
    int duplicates;
    real start_ns;

    settle();
    #(real'($urandom_range(3000)) / 1000.0);
    host.hold_ack = 1'b1;
    responses = host.responses;
    duplicates = host.duplicates;
    board.budget[$urandom_range(3)] = 1;
    start_ns = $realtime;
    while (host.responses == responses) begin
      #0.25;
      if ($realtime - start_ns > 2000.0) bench_fail("no response reached the host within 2 us");
    end
    #(delay_ns);
    host.release_ack();
    #160.0;
    resent = host.duplicates != duplicates;
    if (host.duplicates > duplicates + 1)
      bench_fail($sformatf("%0d flits resent for one unacknowledged flit", host.duplicates - duplicates));
  endtask

  // ACK delays swept across the replay timer's expiry, so that some ACK is accepted in the expiry cycle
  // or the cycle after; every replay counted must resend the one flit, whichever of the two wins
  task automatic ack_at_expiry();
    logic [15:0] count_start;
    logic [15:0] count_end;
    int duplicates;
    int attempts;
    int timer_won;
    int replays;
    bit resent;
    real boundary_ns;

    bench_item = "ACK at the replay timer expiry";
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd64);
    settle();
    read_register(REG_TIMEOUT_REPLAYS, count_start);
    duplicates = host.duplicates;

    // shortest delay at which the timer wins, to within 4 ns
    boundary_ns = -1.0;
    for (int k = 0; k <= 25 && boundary_ns < 0.0; k++) begin
      ack_after(4.0 * k, resent);
      attempts++;
      if (resent) boundary_ns = 4.0 * k;
    end
    if (boundary_ns < 0.0)
      bench_fail("no timer replay with the ACK held 100 ns and REPLAY_TIMEOUT at 64");

    for (int k = -10; k <= 2; k++) begin
      if (boundary_ns + 0.5 * k < 0.0) continue;
      ack_after(boundary_ns + 0.5 * k, resent);
      attempts++;
      if (resent) timer_won++;
    end
    read_register(REG_TIMEOUT_REPLAYS, count_end);
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd1024);
    replays = int'(16'(count_end - count_start));
    $display("link_errors: %0d ACK delays around %0.1f ns, %0d timer replays counted, %0d flits resent", attempts,
             boundary_ns, replays, host.duplicates - duplicates);
    if (timer_won == 0 || timer_won == attempts - 1 - int'(boundary_ns / 4.0))
      bench_fail($sformatf("ACK delays from %0.1f to %0.1f ns did not straddle the expiry", boundary_ns - 5.0,
                           boundary_ns + 1.0));
    if (replays != host.duplicates - duplicates)
      bench_fail($sformatf("%0d timer replays counted but %0d flits resent over %0d ACK delays", replays,
                           host.duplicates - duplicates, attempts));
    bench_item = "";
  endtask

  // a slip is realigned at the next marker slot, and a lost MARKER flag needs no realignment
  task automatic check_flag_recovery(string what, bit slip);
    logic [15:0] status;
    logic [15:0] crc_errors;
    int recovered_slot;
    int last;
    real armed_ns;
    real recovered_ns;
    real sent_ns;

    armed_ns = $realtime;
    while (!lanes.corrupted) begin
      #5.0;
      if ($realtime - armed_ns > 2000.0) bench_fail($sformatf("%s: no word to corrupt within 2 us", what));
    end
    lanes.corrupted = 1'b0;
    recovered_slot = slip ? lanes.marker_at_or_after(lanes.corrupted_slot + 1) : lanes.corrupted_slot;
    while (lanes.built <= recovered_slot) #5.0;
    recovered_ns = $realtime;

    // aligned, and no corrupted flit from here on
    #100.0;
    read_register(REG_STATUS, status);
    if (!status[0])
      bench_fail($sformatf("%s at slot %0d (%0.1f ns): lanes not aligned 100 ns after slot %0d (%0.1f ns)", what,
                           lanes.corrupted_slot, lanes.corrupted_ns, recovered_slot, recovered_ns));
    read_register(REG_CRC_ERRORS, crc_errors);

    // flits lost before the realignment may need the host's replay timer, since the block sends one NAK per gap
    last = (host.tx_next - 1) & 1023;
    sent_ns = $realtime;
    wait_acknowledged(last, host.timeout_ns + 400.0,
                      $sformatf("%s at slot %0d (%0.1f ns), %0.0f ns after slot %0d", what, lanes.corrupted_slot,
                                lanes.corrupted_ns, sent_ns - recovered_ns, recovered_slot));
    expect_register(REG_CRC_ERRORS, crc_errors, $sformatf("CRC_ERRORS after the realignment for %s", what));
    $display("%s: %s at slot %0d, aligned by slot %0d, flit %0d acknowledged %0.0f ns after it was sent", test, what,
             lanes.corrupted_slot, recovered_slot, last, $realtime - sent_ns);
  endtask

  task automatic wait_acknowledged(int last, real limit_ns, string what);
    real start_ns;
    start_ns = $realtime;
    while (seq_diff(host.tx_acked, last) >= 512) begin
      #10.0;
      if ($realtime - start_ns > limit_ns)
        bench_fail($sformatf("%s: flit %0d not acknowledged within %0.0f ns (acked %0d)", what, last, limit_ns,
                             host.tx_acked));
    end
  endtask

  task automatic wait_before_marker(int slots);
    while ((lanes.built + lanes.marker_offset) % 1024 != (1024 - slots) % 1024) #0.5;
  endtask

  task automatic lose_marker_flags(int flagged [$], string what);
    wait_before_marker(40);
    foreach (flagged[i]) lanes.miss_marker[flagged[i]] = 1'b1;
    check_flag_recovery(what, 1'b0);
    expect_register(REG_REALIGNS, 16'd0, $sformatf("REALIGNS after %s", what));
    expect_register(REG_CRC_ERRORS, 16'd0, $sformatf("CRC_ERRORS after %s", what));
    expect_register(REG_NAKS_SENT, 16'd0, $sformatf("NAKS_SENT after %s", what));
  endtask

  // the lane drops a MARKER received as an IDLE, so it is a word behind and the lanes realign at the next marker slot
  task automatic lose_marker_word(int lane, inout int realigns);
    logic [15:0] value;
    int recovered;
    int last;
    real recovered_ns;

    wait_before_marker(16);
    lanes.marker_as_idle[lane] = 1'b1;
    while (!lanes.corrupted) #1.0;
    lanes.corrupted = 1'b0;
    bench_item = $sformatf("MARKER received as an IDLE on lane %0d at slot %0d", lane, lanes.corrupted_slot);
    recovered = lanes.marker_at_or_after(lanes.corrupted_slot + 1);
    while (lanes.built <= recovered) #5.0;
    recovered_ns = $realtime;
    #50.0;
    read_register(REG_STATUS, value);
    if (!value[0]) bench_fail($sformatf("lanes not aligned 50 ns after marker slot %0d", recovered));
    read_register(REG_EB_OVERFLOW, value);
    if (value != 16'h0000) bench_fail($sformatf("EB_OVERFLOW reads %h", value));
    realigns++;
    expect_register(REG_REALIGNS, 16'(realigns), "REALIGNS");
    last = (host.tx_next - 1) & 1023;
    wait_acknowledged(last, host.timeout_ns + 400.0, $sformatf("%0.0f ns after marker slot %0d",
                                                               $realtime - recovered_ns, recovered));
    $display("%s: %s, aligned by slot %0d", test, bench_item, recovered);
    bench_item = "";
  endtask

  // every lane moved onto one clock without skew, while the host lanes send IDLE
  task automatic share_lane_clock();
    lanes.paused = 1'b1;
    lanes_shared = 1'b1;
    #20.0;
    for (int n = 0; n < 8; n++) begin
      lanes.delay_line[n].delete();
      lanes.skew[n] = 0;
    end
    lanes.paused = 1'b0;
  endtask

  task automatic run_lane_flag();
    int lost_on_shared_clock [3] = '{2, 7, 0};
    int realigns;
    real start_ns;

    watchdog_ns = 34000.0;
    board.pattern_percent = 50;
    set_traffic(270, 14);
    set_endpoint(4, 20, 90);
    wait_link_up();

    // pattern words in aligned DATA flits
    start_ns = $realtime;
    while (host.data_sent < 64 || lanes.pattern_words[2] < 4 || lanes.pattern_words[3] < 4
           || lanes.pattern_words[4] < 4 || lanes.pattern_words[5] < 4 || lanes.pattern_words[6] < 4) begin
      #20.0;
      if ($realtime - start_ns > 4000.0)
        bench_fail($sformatf("too few marker pattern words in DATA flits: %p", lanes.pattern_words));
    end
    wait_acknowledged((host.tx_next - 1) & 1023, 400.0, "DATA flits carrying the marker pattern");
    $display("lane_flag: marker pattern words sent in flits on lanes 0 to 7: %p", lanes.pattern_words);
    expect_register(REG_REALIGNS, 16'd0, "REALIGNS after DATA flits carrying the marker pattern");
    expect_register(REG_CRC_ERRORS, 16'd0, "CRC_ERRORS after DATA flits carrying the marker pattern");
    expect_register(REG_NAKS_SENT, 16'd0, "NAKS_SENT after DATA flits carrying the marker pattern");

    // lost flags on every lane, alone and in groups
    lose_marker_flags('{5}, "MARKER flag lost on lane 5");
    lose_marker_flags('{0, 4, 7}, "MARKER flags lost on lanes 0, 4 and 7");
    lose_marker_flags('{1, 2, 3, 6}, "MARKER flags lost on lanes 1, 2, 3 and 6");

    // well clear of the marker slot, so the waiting lane gives up before the other lanes reach the marker
    wait_before_marker(350);
    lanes.false_marker[4] = 1'b1;
    check_flag_recovery("false MARKER in a DATA flit on lane 4", 1'b1);
    expect_register(REG_REALIGNS, 16'd1, "REALIGNS after a false MARKER");
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW after a false MARKER");

    // lanes 0 and 1 never carry the pattern, so a lane slipped there cannot pass for a lost MARKER flag
    wait_before_marker(40);
    lanes.idle_as_data[1] = 1'b1;
    check_flag_recovery("IDLE taken as data on lane 1", 1'b1);
    expect_register(REG_REALIGNS, 16'd2, "REALIGNS after an IDLE taken as data");

    wait_before_marker(70);
    lanes.idle_as_data[0] = 1'b1;
    check_flag_recovery("IDLE taken as data on lane 0", 1'b1);
    expect_register(REG_REALIGNS, 16'd3, "REALIGNS after an IDLE taken as data");

    wait_before_marker(100);
    lanes.data_as_idle[7] = 1'b1;
    check_flag_recovery("data taken as IDLE on lane 7", 1'b1);
    expect_register(REG_REALIGNS, 16'd4, "REALIGNS after a data word taken as IDLE");

    wait_before_marker(60);
    lanes.data_as_idle[4] = 1'b1;
    check_flag_recovery("data taken as IDLE on lane 4", 1'b1);
    expect_register(REG_REALIGNS, 16'd5, "REALIGNS after a data word taken as IDLE");

    // lost MARKERs on a full link with every lane on one clock
    // the pattern is turned off, since a lane slipped onto a pattern word would pass for a lost MARKER flag
    board.pattern_percent = 0;
    host.fill_idle = 1'b1;
    share_lane_clock();
    realigns = 5;
    foreach (lost_on_shared_clock[i]) lose_marker_word(lost_on_shared_clock[i], realigns);
    host.fill_idle = 1'b0;

    // traffic stops only now, since a flit lost last would wait for the replay timer
    set_traffic(0, 14);
    wait_drained();
    expect_register(REG_REALIGNS, 16'(realigns), "REALIGNS, one for each slip");
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW");
    $display("lane_flag: %0d block NAKs, %0d host flits replayed", host.block_naks, host.replays_sent);
  endtask

  task automatic run_credit();
    logic [15:0] status;
    logic [15:0] value;
    real start_ns;

    watchdog_ns = 35000.0;
    board.budget = '{300, 80, 0, 0};
    host.withhold[0] = 1'b1;
    host.withhold[1] = 1'b1;
    set_endpoint(2, 10, 100);
    wait_link_up();

    // load VL0 and VL1
    start_ns = $realtime;
    while (host.received[0] < 64 || host.received[1] < 64 || board.outstanding_on(0) <= 232) begin
      #20.0;
      if ($realtime - start_ns > 6000.0)
        bench_fail($sformatf("VL0 and VL1 never loaded: %0d and %0d responses, %0d outstanding on VL0",
                             host.received[0], host.received[1], board.outstanding_on(0)));
    end
    read_register(REG_STATUS, status);
    $display("credit: %0d outstanding on VL0, %0d on VL1, %0d tags in use", board.outstanding_on(0),
             board.outstanding_on(1), status[10:2]);
    if (status[10:2] != 9'd240)
      bench_fail($sformatf("%0d tags in use, expected 240 (VL0 and VL1 at their limits)", status[10:2]));

    // VL2 and VL3 still flow
    board.budget[2] = 16;
    board.budget[3] = 16;
    start_ns = $realtime;
    while (host.received[2] == 0 || host.received[3] == 0) begin
      #20.0;
      if ($realtime - start_ns > 6000.0)
        bench_fail($sformatf("VL2 and VL3 got %0d and %0d responses in 6 us while VL0 and VL1 host credit was withheld",
                             host.received[2], host.received[3]));
    end
    if (host.received[0] != 64 || host.received[1] != 64)
      bench_fail($sformatf("VL0 and VL1 got %0d and %0d responses on 64 flits of credit", host.received[0],
                           host.received[1]));
    $display("credit: VL2 and VL3 responses within %0.0f ns", $realtime - start_ns);
    while (board.outstanding_on(2) > 0 || board.outstanding_on(3) > 0) #20.0;

    // VL0 fills its receive buffer on the credit it still holds, and one flit follows the last without credit
    board.budget[0] = host.credit_left(0) + 1;
    host.overrun_vl = 0;
    start_ns = $realtime;
    while (host.overrun_vl >= 0 || host.block_naks == 0) begin
      #20.0;
      if ($realtime - start_ns > 3000.0)
        bench_fail($sformatf("no block NAK within 3 us for a VL0 flit past the credit (%s)",
                             host.overrun_vl >= 0 ? "never sent" : "sent"));
    end
    $display("credit: flit past the VL0 credit NAKed, releasing VL0 and VL1");
    host.release_credit(0);
    host.release_credit(1);

    wait_drained();
    credit_surplus();
    read_register(REG_SEQ_ERRORS, value);
    if (value == 0)
      bench_fail("SEQ_ERRORS reads 0 after a DATA flit for a full receive buffer");
    expect_register(REG_NAKS_SENT, 16'd1, "NAKS_SENT after a DATA flit for a full receive buffer");
    expect_register(REG_CRC_ERRORS, 16'h0000, "CRC_ERRORS");
    expect_register(REG_NAKS_RECEIVED, 16'h0000, "NAKS_RECEIVED");
    expect_register(REG_TIMEOUT_REPLAYS, 16'h0000, "TIMEOUT_REPLAYS");
    expect_register(REG_REALIGNS, 16'h0000, "REALIGNS");
    expect_register(REG_EB_OVERFLOW, 16'h0000, "EB_OVERFLOW");
    if (host.gaps != 0 || host.duplicates != 0 || host.naks_delivered != 0 || host.block_naks != 1)
      bench_fail($sformatf("host saw %0d gaps, %0d duplicates and %0d block NAKs, and sent %0d NAKs", host.gaps,
                           host.duplicates, host.block_naks, host.naks_delivered));
  endtask

  task automatic register_checks();
    bit accepted;
    logic [15:0] result;
    logic [15:0] value;

    expect_register(REG_ID, 16'hC5A1, "ID");
    ring.write_register(REG_SCRATCH, 16'h3C5A);
    expect_register(REG_SCRATCH, 16'h3C5A, "SCRATCH");
    ring.write_register(REG_SCRATCH, 16'hC3A5);
    expect_register(REG_SCRATCH, 16'hC3A5, "SCRATCH");
    ring.access(1'b1, 2'd1, REG_SCRATCH, 16'h1111, accepted, result);
    ring.access(1'b1, 2'd3, REG_SCRATCH, 16'h2222, accepted, result);
    expect_register(REG_SCRATCH, 16'hC3A5, "SCRATCH after frames for other nodes");
    ring.write_register(REG_ID, 16'h0000);
    expect_register(REG_ID, 16'hC5A1, "ID after a write");
    expect_register(REG_REPLAY_TIMEOUT, 16'd1024, "REPLAY_TIMEOUT");
    ring.write_register(REG_REPLAY_TIMEOUT, 16'h2000);
    expect_register(REG_REPLAY_TIMEOUT, 16'h2000, "REPLAY_TIMEOUT");
    ring.write_register(REG_REPLAY_TIMEOUT, 16'd1024);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b11 || value[10:2] > 256 || value[15:11] != 0)
      bench_fail($sformatf("STATUS %h during traffic", value));
    expect_register(8'h0B, 16'h0000, "unmapped register 0B");
    expect_register(8'h18, 16'h0000, "unmapped register 18");
    expect_register(8'hFF, 16'h0000, "unmapped register FF");
    side_access_done = 1'b1;
  endtask

  task automatic run_tx_full();
    watchdog_ns = 15000.0;
    set_traffic(60, 2);
    set_endpoint(4, 20, 90);
    endpoint.burst_size = 12;
    endpoint.swap_last_percent = 15;
    endpoint.odd_status_percent = 10;
    wait_link_up();
    fork
      register_checks();
    join_none

    // transmit clock stop, then slow
    wait_completed(30);
    tx_running = 1'b0;
    $display("tx_full: tx_clk stopped at %0.3f ns", $realtime);
    #400.0;
    receiver.longest_run = 0;
    tx_running = 1'b1;
    #300.0;
    $display("tx_full: %0d flits back to back after the stop", receiver.longest_run);
    tx_period_ns = 4.0;
    #1000.0;
    tx_period_ns = 1.0;

    while (!side_access_done) #10.0;
    wait_drained();
    check_counters_clear();
    $display("tx_full: endpoint chose status 14 %0d times and status 6 %0d times", endpoint.reset_status_answers,
             endpoint.error_status_answers);
    if (endpoint.reset_status_answers == 0 || endpoint.error_status_answers == 0)
      bench_fail("endpoint never answered with status 14 or never with status 6 of its own");
    if (board.model_answers != endpoint.reset_status_answers + endpoint.error_status_answers)
      bench_fail($sformatf("%0d endpoint answers with a status of its own reached the host, %0d were sent",
                           board.model_answers, endpoint.reset_status_answers + endpoint.error_status_answers));
  endtask

  // a batch of responses offered while core_clk is stopped
  // the host lanes send IDLE meanwhile, since a stopped core drains no elastic buffer
  task automatic stall_core(int requests, int stall);
    int completed;
    int beats;
    int stopped_beats;
    int quiet;
    real start_ns;

    // every request at the endpoint and every host flit acknowledged before the stop
    completed = board.total_completed;
    beats = endpoint.response_beats;
    set_traffic(requests / 4, 0);
    start_ns = $realtime;
    while (board.budget_left() > 0 || endpoint.pending.size() < requests || host.unacked() > 0) begin
      #10.0;
      if ($realtime - start_ns > 2000.0)
        bench_fail($sformatf("stall %0d: %0d of %0d requests at the endpoint after 2 us", stall,
                             endpoint.pending.size(), requests));
    end
    if (endpoint.response_beats != beats)
      bench_fail($sformatf("stall %0d: the endpoint answered before the core clock stopped", stall));

    lanes.paused = 1'b1;
    #30.0;
    core_running = 1'b0;
    stopped_beats = endpoint.response_beats;

    // stopped until the endpoint has placed no beat for 32 model_clk cycles
    quiet = 0;
    start_ns = $realtime;
    while (quiet < 32) begin
      @(posedge model_clk);
      if (endpoint.response_beats != beats) begin
        beats = endpoint.response_beats;
        quiet = 0;
      end else if (beats != stopped_beats) begin
        quiet++;
      end
      if ($realtime - start_ns > 4000.0)
        bench_fail($sformatf("stall %0d: no response beat within 4 us of the core clock stop", stall));
    end
    stopped_beats = beats - stopped_beats;
    $display("core_stall: stall %0d at %0.3f ns, %0d response beats taken with core_clk stopped, %0d requests still at the endpoint",
             stall, $realtime, stopped_beats, endpoint.pending.size() + endpoint.sending);

    core_running = 1'b1;
    #30.0;
    lanes.paused = 1'b0;

    // every beat the block took must reach the host
    start_ns = $realtime;
    while (board.total_completed < completed + requests) begin
      #10.0;
      if ($realtime - start_ns > 3000.0)
        bench_fail($sformatf("stall %0d: %0d of %0d responses reached the host within 3 us of the restart", stall,
                             board.total_completed - completed, requests));
    end

    // the block must have pushed back, or the stop did not fill the response path
    if (stopped_beats >= 2 * requests)
      bench_fail($sformatf("stall %0d: the block took all %0d response beats with core_clk stopped", stall,
                           stopped_beats));
  endtask

  task automatic run_core_stall();
    watchdog_ns = 16000.0;

    // a fixed latency longer than the batch takes to reach the endpoint
    set_endpoint(150, 150, 100);
    wait_link_up();

    // each batch moves the response FIFO pointers on by 96 beats, so the three stops find them in different places
    for (int stall = 0; stall < 3; stall++) stall_core(48, stall);
    wait_drained();
    check_counters_clear();
  endtask

  // VL0 responses sent on the credit the block holds, with host credit withheld until they stop
  task automatic responses_until_stall(int requests, output int sent);
    int first;
    int last;
    real changed_ns;

    host.withhold[0] = 1'b1;
    first = host.received[0];
    board.budget[0] = requests;
    last = first;
    changed_ns = $realtime;
    while ($realtime - changed_ns < 1000.0) begin
      #20.0;
      if (host.received[0] != last) begin
        last = host.received[0];
        changed_ns = $realtime;
      end
    end
    sent = last - first;
    if (board.outstanding_on(0) == 0)
      bench_fail($sformatf("VL0 ran out of requests after %0d responses, before its host credit ran out", sent));
  endtask

  // the host returns more credit than its buffers hold, and the block keeps up to 255 flits of it
  task automatic credit_surplus();
    real start_ns;
    int sent;
    int first [2];
    int waiting;

    // 25 surplus units give VL0 at least 257 flits of credit, more than the counter holds
    host.withhold[0] = 1'b1;
    host.credit_extra[0] = 25;
    start_ns = $realtime;
    while (host.units_in_header[0] < host.consumed[0] / 8 + host.credit_extra[0]) begin
      #10.0;
      if ($realtime - start_ns > 2000.0)
        bench_fail($sformatf("host credit field for VL0 stuck at %0d units", host.units_in_header[0]));
    end
    #200.0;
    responses_until_stall(400, sent);
    $display("credit: VL0 stopped after %0d responses on surplus credit", sent);
    if (sent < 255)
      bench_fail($sformatf("VL0 stopped after %0d responses on more than 255 flits of host credit", sent));

    // the release and more surplus come in steps of 64 flits during the burst of waiting responses, so
    // credit updates meet grants near the ceiling
    first = '{host.received[0], host.received[1]};
    waiting = board.outstanding_on(0);
    host.credit_extra[0] = 49;
    host.release_credit(0);
    board.budget[0] += 200;
    board.budget[1] = 60;
    host.request_gap = 0;
    wait_drained();
    if (host.received[0] - first[0] != waiting + 200 || host.received[1] - first[1] != 60)
      bench_fail($sformatf("VL0 and VL1 got %0d and %0d responses after the release, expected %0d and 60",
                           host.received[0] - first[0], host.received[1] - first[1], waiting + 200));

    // the surplus is still held, less what the last credit units have not yet covered
    responses_until_stall(300, sent);
    $display("credit: VL0 stopped after %0d responses on the surplus left", sent);
    if (sent < 240)
      bench_fail($sformatf("VL0 stopped after %0d responses, so the block lost surplus credit", sent));
    host.release_credit(0);
    wait_drained();
  endtask

  // requests spaced around the model round trip, so a lane's next move meets the grant of its last tag
  task automatic trickle();
    set_endpoint(2, 2, 100);
    host.gap_spread = 3;
    for (int gap = 17; gap <= 21; gap++) begin
      set_traffic(12, gap);
      while (board.budget_left() > 0) #5.0;
    end

    // one lane at a time, with the round trip varying
    host.gap_spread = 120;
    set_endpoint(1, 12, 90);
    for (int v = 0; v < 4; v++) begin
      board.budget[v] = 15;
      host.request_gap = 30;
      while (board.budget[v] > 0) #5.0;
    end
    wait_drained();
    host.gap_spread = 0;
  endtask

endmodule

--- a/tb/courser_spa_tb.sv
+++ b/tb/courser_spa_tb.sv
@@ -746,7 +746,17 @@
     logic [15:0] counts [6];
     logic [15:0] timeouts_before;
     real lost_ns;
+    logic [15:0] written [5];
+    logic [15:0] stored [5];
+    int replays;
+    int duplicates_before;
+    int responses_before;
+    real held_ns;
+    real first_ns;
+    real window_ns;
+    real span_ns;
 
+    watchdog_ns = 25000.0;
     set_endpoint(4, 30, 90);
     host.consume_delay_ns = 150.0;
     wait_link_up();
@@ -861,6 +871,48 @@
     read_register(REG_TIMEOUT_REPLAYS, value);
     if (value == timeouts_before)
       bench_fail("TIMEOUT_REPLAYS did not count the timer replay");
+
+    // timeouts of 1 to 15 stored as 16
+    written = '{16'd0, 16'd1, 16'd15, 16'd16, 16'd17};
+    stored = '{16'd0, 16'd16, 16'd16, 16'd16, 16'd17};
+    foreach (written[i]) begin
+      ring.write_register(REG_REPLAY_TIMEOUT, written[i]);
+      expect_register(REG_REPLAY_TIMEOUT, stored[i], $sformatf("REPLAY_TIMEOUT after a write of %0d", written[i]));
+    end
+
+    // timer replays with the ACKs held
+    // replays come only between the hold and the last counter read, so more than one per 16 core
+    // cycles of that span means that two of them came closer
+    ring.write_register(REG_REPLAY_TIMEOUT, 16'd1);
+    held_ns = $realtime;
+    host.hold_ack = 1'b1;
+    read_register(REG_TIMEOUT_REPLAYS, timeouts_before);
+    duplicates_before = host.duplicates;
+    responses_before = host.responses;
+    board.budget[0] = 1;
+    while (host.responses == responses_before) begin
+      #5.0;
+      if ($realtime - held_ns > 2000.0) bench_fail("no response reached the host within 2 us with its ACKs held");
+    end
+    first_ns = $realtime;
+    #1500.0;
+    window_ns = $realtime - first_ns;
+    host.release_ack();
+    settle();
+    #200.0;
+    read_register(REG_TIMEOUT_REPLAYS, value);
+    span_ns = $realtime - held_ns;
+    replays = int'(16'(value - timeouts_before));
+    $display("link_errors: %0d timer replays in %0.0f ns with REPLAY_TIMEOUT written as 1 and the ACKs held, %0d replayed flits at the host",
+             replays, span_ns, host.duplicates - duplicates_before);
+    if (real'(replays - 1) * 16.0 * core_period_ns > span_ns)
+      bench_fail($sformatf("%0d timer replays in %0.0f ns with REPLAY_TIMEOUT written as 1: two came closer than 16 core cycles",
+                           replays, span_ns));
+    if (real'(replays) * 32.0 * core_period_ns < window_ns)
+      bench_fail($sformatf("%0d timer replays in %0.0f ns of held ACKs, fewer than one per 32 core cycles", replays,
+                           window_ns));
+    if (host.duplicates == duplicates_before)
+      bench_fail("no replayed flit reached the host with REPLAY_TIMEOUT written as 1");
     ring.write_register(REG_REPLAY_TIMEOUT, 16'd1024);
   endtask
 
--- a/tb/host_link.svh
+++ b/tb/host_link.svh
@@ -19,6 +19,7 @@
   int  credit_probe_vl;
   int  overrun_vl;
   int  credit_extra [4];
+  bit  hold_ack;
 
   link_state_t state;
   int  restarts;
@@ -154,6 +155,12 @@
     end
   endfunction
 
+  // the ACK field catches up with every flit taken while it was held
+  function void release_ack();
+    hold_ack = 1'b0;
+    rx_ack = (rx_expected - 1) & 1023;
+  endfunction
+
   function void release_credit(int vl);
     withhold[vl] = 1'b0;
     consumed[vl] += held[vl];
@@ -489,7 +496,7 @@
       bench_fail($sformatf("block sent seq %0d with only %0d acknowledged (replay window is 256)", seq, ack_bound));
     if (distance == 0) begin
       rx_expected = (rx_expected + 1) & 1023;
-      rx_ack = seq;
+      if (!hold_ack) rx_ack = seq;
       gap_naked = 1'b0;
       nak_pending = 1'b0;
       accept_response(flit, now);

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 64;

  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         model_req_valid;
  logic [127:0] model_req_data;
  logic         model_req_last;
  logic         model_rsp_ready;
  logic [7:0]   tx_ctl;
  logic [255:0] tx_data;
  logic [271:0] trace_out;
  logic [15:0]  ring_out;

  // shift mode: every clock port runs on the scan clock, test_mode bypasses the reset synchronizers
  courser_spa dut (
    .core_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .rx_clk          ({8{scan_clk}}),
    .rx_rst_n        (8'hFF),
    .rx_valid        (8'h00),
    .rx_ctl          (8'h00),
    .rx_data         (256'h0),
    .tx_clk          (scan_clk),
    .tx_rst_n        (1'b1),
    .tx_ctl          (tx_ctl),
    .tx_data         (tx_data),
    .model_clk       (scan_clk),
    .model_rst_n     (1'b1),
    .model_req_valid (model_req_valid),
    .model_req_ready (1'b0),
    .model_req_data  (model_req_data),
    .model_req_last  (model_req_last),
    .model_rsp_valid (1'b0),
    .model_rsp_ready (model_rsp_ready),
    .model_rsp_data  (128'h0),
    .model_rsp_last  (1'b0),
    .trace_in        (272'h0),
    .trace_out       (trace_out),
    .ring_clk        (scan_clk),
    .ring_rst_n      (1'b1),
    .ring_in         (16'h0),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 scan_clk = !scan_clk;

  // chain lengths and inversion parity from the netlist trace
  int length [CHAINS];
  bit parity [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int lockups;
    int inverters;
    int buffers;
    int bit_parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "chain %d length %d lockups %d inverters %d buffers %d parity %d\n",
                  chain, flops, lockups, inverters, buffers, bit_parity) != 6 || chain != i
          || flops < 1 || flops > MAX_LENGTH) begin
        $display("SCAN-SHIFT FAIL: %s has no usable line for chain %0d", path, i);
        $finish;
      end
      length[i] = flops;
      parity[i] = bit_parity[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
  end

  // patterns
  // every chain gets its own 32-bit LFSR seed, so a chain fed from another chain's input fails too
  bit pattern [CHAINS][MAX_LENGTH + MARGIN];
  bit seen [CHAINS][2 * MAX_LENGTH + MARGIN];

  initial begin
    logic [31:0] lfsr;

    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
      for (int k = 0; k < MAX_LENGTH + MARGIN; k++) begin
        pattern[i][k] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // disturbance
  // The shift mode false paths to the D pins, the reset synchronizers and the memories hold only if
  // what reaches those endpoints never reaches scan_out. Every signal listed by checks/scan_chains.tcl
  // is forced to its element of a noise array, which takes fresh random values on each falling edge,
  // and is read back before the rising edge.
  `include "disturbance_counts.svh"

  bit d_noise [D_PINS];
  bit synchronizer_noise [SYNCHRONIZER_PINS];
  logic [MEMORY_WIDTH-1:0] memory_noise [MEMORY_PORTS];

  `include "disturbance.svh"

  // Each write into a noise array updates every force that reads the array, so the new values
  // are drawn into copies and each array is assigned whole.
  task automatic new_noise;
    bit d_fresh [D_PINS];
    bit synchronizer_fresh [SYNCHRONIZER_PINS];
    logic [MEMORY_WIDTH-1:0] memory_fresh [MEMORY_PORTS];

    for (int i = 0; i < D_PINS; i++)
      d_fresh[i] = 1'($urandom);
    for (int i = 0; i < SYNCHRONIZER_PINS; i++)
      synchronizer_fresh[i] = 1'($urandom);
    for (int i = 0; i < MEMORY_PORTS; i++)
      for (int k = 0; k < MEMORY_WIDTH; k++)
        memory_fresh[i][k] = 1'($urandom);
    d_noise = d_fresh;
    synchronizer_noise = synchronizer_fresh;
    memory_noise = memory_fresh;
  endtask

  // shift
  // scan_in changes on the falling edge and scan_out is sampled there too, ahead of the next rising edge
  int failures = 0;

  initial begin
    int cycles;
    int pattern_length;
    int mismatches;
    int first_bad;
    int errors;
    int found_delay;
    int found_parity;
    int drop_cycle;
    int misses;

    #1;
    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest;

    // bad input: scan_en at 0 for one rising edge halfway through the shift
    drop_cycle = $test$plusargs("drop_scan_en") ? cycles / 2 : -1;
    if (drop_cycle >= 0)
      $display("scan_en at 0 for the rising edge after cycle %0d", drop_cycle);

    misses = 0;
    new_noise();
    force_disturbance();
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
        scan_in[i] = t < pattern_length ? pattern[i][t] : 1'b0;
      end
      scan_en = t != drop_cycle;
      new_noise();
      #1;
      misses += disturbance_misses();
    end
    $display("disturbed in each of %0d shift cycles: %0d scan flop D pins, %0d synchronizer flop outputs, %0d memory read ports (%0d bits)",
             cycles, D_PINS, SYNCHRONIZER_PINS, MEMORY_PORTS, MEMORY_BITS);

    // output after rising edge t is pattern bit t - length, inverted when the parity is odd
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      first_bad = -1;
      for (int k = 0; k < pattern_length; k++) begin
        if (seen[i][k + length[i]] != (pattern[i][k] ^ parity[i])) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = k;
        end
      end

      if (mismatches == 0) begin
        $display("chain %0d: %0d bits through %0d flops, parity %0d", i, pattern_length, length[i], parity[i]);
        continue;
      end
      failures++;

      // look for the pattern at another delay or polarity, to tell a wrong count from a broken path
      found_delay = -1;
      found_parity = 0;
      for (int delay = 0; delay + pattern_length <= cycles && found_delay < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found_delay < 0; polarity++) begin
          errors = 0;
          for (int k = 0; k < pattern_length && errors == 0; k++)
            if (seen[i][k + delay] != (pattern[i][k] ^ polarity[0]))
              errors++;
          if (errors == 0) begin
            found_delay = delay;
            found_parity = polarity;
          end
        end
      end
      if (found_delay >= 0)
        $display("chain %0d: FAIL, expected %0d flops with parity %0d, the pattern comes out after %0d cycles with parity %0d",
                 i, length[i], parity[i], found_delay, found_parity);
      else
        $display("chain %0d: FAIL, %0d of %0d bits wrong, first bit %0d, the pattern never comes out",
                 i, mismatches, pattern_length, first_bad);
    end

    if (failures > 0)
      $display("SCAN-SHIFT FAIL: %0d of %0d chains do not shift", failures, CHAINS);
    if (misses > 0)
      $display("SCAN-SHIFT FAIL: %0d forced values did not reach their signals", misses);
    if (D_PINS == 0 || SYNCHRONIZER_PINS == 0 || MEMORY_PORTS == 0)
      $display("SCAN-SHIFT FAIL: an empty disturbance list");
    else if (failures == 0 && misses == 0)
      $display("SCAN-SHIFT PASS: %0d chains shift their patterns", CHAINS);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_NS = 120;
  localparam int CORE_CYCLES = 1500;
  localparam int MARKER_SLOT = 200;
  localparam int RING_FRAME_GAP = 12;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '1;
  logic [7:0]   rx_valid = '0;
  logic [7:0]   rx_ctl = '0;
  logic [255:0] rx_data = '0;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b1;
  logic [7:0]   tx_ctl;
  logic [255:0] tx_data;
  logic         model_clk = 1'b0;
  logic         model_rst_n = 1'b1;
  logic         model_req_valid;
  logic         model_req_ready = 1'b1;
  logic [127:0] model_req_data;
  logic         model_req_last;
  logic         model_rsp_valid = 1'b0;
  logic         model_rsp_ready;
  logic [127:0] model_rsp_data = '0;
  logic         model_rsp_last = 1'b0;
  logic [271:0] trace_in = '0;
  logic [271:0] trace_out;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  courser_spa dut (.*);

  // clocks
  always #0.444 core_clk = !core_clk;
  always #0.5 tx_clk = !tx_clk;
  always #4 model_clk = !model_clk;
  always #5 ring_clk = !ring_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clk
    initial begin
      #(0.11 * lane);
      forever #0.5 rx_clk[lane] = !rx_clk[lane];
    end
  end

  // resets
  logic released = 1'b0;

  // every reset falls before the first clock edge, so the reset synchronizers clear at once
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = 1'b0;
    model_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    #RESET_NS;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    model_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
  end

  // lane traffic: idle words and a marker every MARKER_SLOT slots on every lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    int slot = 0;

    always @(posedge rx_clk[lane]) begin
      if (released) begin
        slot <= slot + 1;
        rx_valid[lane] <= #0.1 1'b1;
        rx_ctl[lane] <= #0.1 1'b1;
        rx_data[32*lane +: 32] <= #0.1 (slot % MARKER_SLOT == MARKER_SLOT - 1) ? 32'h7C7C_7C7C : 32'h0;
      end
    end
  end

  // model endpoint: answer the flush the bridge sends after reset
  logic [1:0] flush_beats = '0;
  logic [7:0] flush_tag;
  logic       flush_seen = 1'b0;
  int         flush_answered = 0;

  always @(posedge model_clk) begin
    if (model_req_valid && model_req_ready && !flush_seen) begin
      if (flush_beats == 2'd0 && model_req_data[119:116] == 4'd2) begin
        flush_tag <= model_req_data[127:120];
        flush_beats <= 2'd1;
      end else if (flush_beats == 2'd1) begin
        flush_seen <= 1'b1;
      end
    end

    if (flush_seen && flush_answered < 2 && (!model_rsp_valid || model_rsp_ready)) begin
      model_rsp_valid <= #0.1 1'b1;
      model_rsp_data <= #0.1 flush_answered == 0 ? {flush_tag, 4'd2, 116'h0} : 128'h0;
      model_rsp_last <= #0.1 flush_answered == 1;
      flush_answered <= flush_answered + 1;
    end else if (model_rsp_valid && model_rsp_ready) begin
      model_rsp_valid <= #0.1 1'b0;
      model_rsp_last <= #0.1 1'b0;
    end
  end

  // ring: two reads of the ID register, the second returns the first's result
  int ring_cycle = 0;
  logic [15:0] ring_reads [2];
  int ring_read_count = 0;

  always @(posedge ring_clk) begin
    if (released) begin
      ring_cycle <= ring_cycle + 1;
      if (ring_cycle == RING_FRAME_GAP || ring_cycle == 2 * RING_FRAME_GAP)
        ring_in <= #0.1 16'h8000;
      else
        ring_in <= #0.1 16'h0000;
    end
  end

  logic ring_data_next = 1'b0;

  always @(posedge ring_clk) begin
    ring_data_next <= ring_out[15] && ring_out[11];
    if (ring_data_next && ring_read_count < 2) begin
      ring_reads[ring_read_count] <= ring_out;
      ring_read_count <= ring_read_count + 1;
    end
  end

  // four-state checks
  // model_req_data and model_req_last are beat contents and only checked while model_req_valid is high
  int unknowns = 0;
  int samples = 0;

  task automatic report(input string message);
    unknowns++;
    if (unknowns <= 20)
      $display("%0.3f ns: %s", $realtime, message);
  endtask

  always @(negedge tx_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(tx_ctl)) report($sformatf("tx_ctl = %b", tx_ctl));
      if ($isunknown(tx_data)) report($sformatf("tx_data = %h", tx_data));
    end
  end

  always @(negedge model_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(model_req_valid)) report($sformatf("model_req_valid = %b", model_req_valid));
      if ($isunknown(model_rsp_ready)) report($sformatf("model_rsp_ready = %b", model_rsp_ready));
      if (model_req_valid === 1'b1 && $isunknown(model_req_last)) report($sformatf("model_req_last = %b", model_req_last));
      if (model_req_valid === 1'b1 && $isunknown(model_req_data)) report($sformatf("model_req_data = %h", model_req_data));
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(ring_out)) report($sformatf("ring_out = %b", ring_out));
    end
  end

  always @(negedge core_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(trace_out)) report($sformatf("trace_out = %h", trace_out));
      if ($isunknown(scan_out)) report($sformatf("scan_out = %b", scan_out));
    end
  end

  int failures = 0;

  initial begin
    wait (released);
    repeat (CORE_CYCLES) @(posedge core_clk);

    if (!flush_seen) begin
      $display("no flush request was seen on the model port");
      failures++;
    end
    if (ring_read_count != 2 || ring_reads[1] !== 16'hC5A1) begin
      $display("ring reads of ID returned %0d words, second %h", ring_read_count, ring_reads[1]);
      failures++;
    end

    $display("%0d output samples after reset, %0d with X or Z", samples, unknowns);
    if (unknowns == 0 && failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule

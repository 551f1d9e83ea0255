`timescale 1ns/1ps

module ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] ring_in,
  input  logic [15:0] ring_out
);

  import courser_tb_pkg::*;

  typedef enum int {FILLER, COMMAND, DATA} role_t;

  typedef struct {
    logic [15:0] word;
    role_t       role;
    bit          ours;
    bit          write;
    int          frame;
    bit          during_reset;
  } sent_t;

  sent_t       outgoing [$];
  sent_t       in_flight [$];
  bit          frame_done [int];
  bit          frame_accepted [int];
  logic [15:0] frame_result [int];
  int          frames;
  int          settled;

  initial begin
    ring_in = 16'h0000;
    frames = 0;
    settled = 0;
  end

  // every word comes back one ring cycle after the node takes it, so two edges after it is driven
  always @(posedge ring_clk) begin
    sent_t next;
    if (!ring_rst_n) settled = 0;
    else if (settled < 100) settled++;

    if (in_flight.size() == 2) check_return(in_flight.pop_front(), ring_out);

    if (outgoing.size() > 0) begin
      next = outgoing.pop_front();
    end else begin
      next.word = 16'($urandom) & 16'h7FFF;
      next.role = FILLER;
      next.ours = 1'b0;
      next.write = 1'b0;
      next.frame = -1;
    end
    next.during_reset = !ring_rst_n;
    in_flight.push_back(next);
    #0.05;
    ring_in = next.word;
  end

  function automatic void check_return(sent_t sent, logic [15:0] back);
    bit judged;
    bit accepted;
    judged = ring_rst_n && settled >= 4 && !sent.during_reset;
    case (sent.role)
      COMMAND: begin
        if (sent.ours) begin
          accepted = (back == (sent.word | 16'h0800));
          if (judged && !accepted && back != sent.word)
            bench_fail($sformatf("ring command %h came back as %h", sent.word, back));
          if (accepted && sent.during_reset)
            bench_fail($sformatf("ring node accepted command %h during the ring reset", sent.word));
        end else begin
          accepted = 1'b0;
          if (judged && back != sent.word)
            bench_fail($sformatf("ring command %h for another node came back as %h", sent.word, back));
        end
        frame_accepted[sent.frame] = accepted;
      end
      DATA: begin
        if ((!sent.ours || sent.write || !frame_accepted[sent.frame]) && judged && back != sent.word)
          bench_fail($sformatf("ring data word %h of frame %0d came back as %h", sent.word, sent.frame, back));
        frame_result[sent.frame] = back;
        frame_done[sent.frame] = 1'b1;
      end
      default: begin
        if (judged && back != sent.word)
          bench_fail($sformatf("ring word %h outside a frame came back as %h", sent.word, back));
      end
    endcase
  endfunction

  task automatic access(input bit write, input logic [1:0] node, input logic [7:0] address,
                        input logic [15:0] data, output bit accepted, output logic [15:0] result);
    int frame;
    sent_t word;

    // start off the ring_clk edge, since Verilator can skip this module's edge when a wait on ring_clk is
    // registered in the same time step
    #0.1;
    frame = frames;
    frames++;

    word.role = COMMAND;
    word.word = {1'b1, write, node, 1'b0, 3'b000, address};
    word.ours = (node == 2'd0);
    word.write = write;
    word.frame = frame;
    word.during_reset = 1'b0;
    outgoing.push_back(word);
    word.role = DATA;
    word.word = write ? data : 16'($urandom);
    outgoing.push_back(word);

    while (!frame_done.exists(frame)) @(posedge ring_clk);
    accepted = frame_accepted[frame];
    result = frame_result[frame];
    frame_done.delete(frame);
    frame_accepted.delete(frame);
    frame_result.delete(frame);

    // frame spacing
    repeat (5) @(posedge ring_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    bit accepted;
    logic [15:0] result;
    for (int tries = 0; tries < 40; tries++) begin
      access(1'b1, 2'd0, address, data, accepted, result);
      if (accepted) return;
    end
    bench_fail($sformatf("ring write to register %02h never accepted", address));
  endtask

  // a read returns the result of the previous accepted read, so the address is read twice
  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    bit accepted;
    logic [15:0] result;
    value = 16'h0000;
    for (int pass = 0; pass < 2; pass++) begin
      accepted = 1'b0;
      for (int tries = 0; tries < 40 && !accepted; tries++) begin
        access(1'b0, 2'd0, address, 16'h0000, accepted, result);
      end
      if (!accepted) bench_fail($sformatf("ring read of register %02h never accepted", address));
    end
    value = result;
  endtask

endmodule

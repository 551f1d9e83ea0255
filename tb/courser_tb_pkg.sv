`timescale 1ns/1ps

package courser_tb_pkg;

  import courser_pkg::*;

  bit bench_failed;

  // a failure while a directed item runs is reported under the item's name
  string bench_item;

  function automatic void bench_fail(string reason);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      if (bench_item == "") $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
      else $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, bench_item, reason);
    end
    $finish;
  endfunction

  function automatic logic [255:0] seal_flit(logic [223:0] body);
    return {crc32_serial(body), body};
  endfunction

  function automatic bit crc_good(logic [255:0] flit);
    return flit[CRC_HI:CRC_LO] == crc32_serial(flit[PAY_HI:0]);
  endfunction

  // (a - b) mod 1024
  function automatic int seq_diff(int a, int b);
    return (a - b) & 1023;
  endfunction

  // endpoint memory and fixed answers
  function automatic logic [127:0] initial_word(int address);
    logic [31:0] a;
    a = 32'(address);
    return {a * 32'h9E37_79B1, a ^ 32'hA5A5_0F0F, ~a * 32'h0001_0003, a + 32'h1357_9BDF};
  endfunction

  function automatic logic [127:0] error_word(int address);
    return ~initial_word(address) ^ 128'hE000_0000_0000_0000_0000_0000_0000_0005;
  endfunction

  function automatic logic [127:0] stale_word(int tag);
    return {16{8'(tag) ^ 8'h5A}};
  endfunction

  function automatic logic [127:0] merge_bytes(logic [127:0] old_word, logic [127:0] new_word,
                                               logic [15:0] enables);
    logic [127:0] result;
    result = old_word;
    for (int b = 0; b < 16; b++) begin
      if (enables[b]) result[8*b +: 8] = new_word[8*b +: 8];
    end
    return result;
  endfunction

  // host word slot
  typedef struct packed {
    bit           flit;
    logic [255:0] data;
  } slot_t;

  // receive lane word
  typedef struct packed {
    bit          valid;
    bit          ctl;
    logic [31:0] data;
  } lane_word_t;

  `include "scoreboard.svh"
  `include "endpoint_model.svh"
  `include "host_link.svh"
  `include "lane_transmitter.svh"
  `include "lane_receiver.svh"

endpackage

module courser_spa #(
  parameter int EB_DEPTH = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [7:0]   rx_valid,
  input  logic [7:0]   rx_ctl,
  input  logic [255:0] rx_data,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [7:0]   tx_ctl,
  output logic [255:0] tx_data,

  input  logic         model_clk,
  input  logic         model_rst_n,
  output logic         model_req_valid,
  input  logic         model_req_ready,
  output logic [127:0] model_req_data,
  output logic         model_req_last,
  input  logic         model_rsp_valid,
  output logic         model_rsp_ready,
  input  logic [127:0] model_rsp_data,
  input  logic         model_rsp_last,

  input  logic [271:0] trace_in,
  output logic [271:0] trace_out,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 16'h0000;

  // reset synchronizers
  logic core_rst_sync_n;
  logic tx_rst_sync_n;
  logic model_rst_sync_n;
  logic ring_rst_sync_n;
  logic [7:0] rx_rst_sync_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_tx_rst (
    .clk       (tx_clk),
    .rst_in_n  (tx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_sync_n)
  );

  reset_sync u_model_rst (
    .clk       (model_clk),
    .rst_in_n  (model_rst_n),
    .test_mode (test_mode),
    .rst_out_n (model_rst_sync_n)
  );

  reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // lane receive, one slice a lane
  logic [7:0]   eb_hold;
  logic [7:0]   eb_valid;
  logic [263:0] eb_word;
  logic [7:0]   eb_pop;
  logic [31:0]  eb_count;
  logic [7:0]   eb_overflow;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    reset_sync u_rx_rst (
      .clk       (rx_clk[lane]),
      .rst_in_n  (rx_rst_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (rx_rst_sync_n[lane])
    );

    lane_rx #(
      .EB_DEPTH (EB_DEPTH)
    ) u_lane_rx (
      .scan_en     (scan_en),
      .rx_clk      (rx_clk[lane]),
      .rx_rst_n    (rx_rst_sync_n[lane]),
      .rx_valid    (rx_valid[lane]),
      .rx_ctl      (rx_ctl[lane]),
      .rx_data     (rx_data[32*lane +: 32]),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_sync_n),
      .eb_hold     (eb_hold[lane]),
      .eb_valid    (eb_valid[lane]),
      .eb_word     (eb_word[33*lane +: 33]),
      .eb_pop      (eb_pop[lane]),
      .eb_count    (eb_count[4*lane +: 4]),
      .eb_overflow (eb_overflow[lane])
    );
  end

  // deskew into flits
  logic         flit_valid;
  logic [255:0] flit_data;
  logic         aligned;
  logic         realign;

  lane_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .eb_hold    (eb_hold),
    .eb_valid   (eb_valid),
    .eb_word    (eb_word),
    .eb_pop     (eb_pop),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .aligned    (aligned),
    .realign    (realign)
  );

  // link layer, receive side
  logic         link_up;
  logic         restart_seen;
  logic         restart_ack_seen;
  logic [27:0]  rxb_count;
  logic         rxb_wr_en;
  logic [1:0]   rxb_wr_vl;
  logic [255:0] rxb_wr_data;
  logic [9:0]   rx_ack_seq;
  logic         nak_req;
  logic [9:0]   nak_seq;
  logic         nak_sent;
  logic [9:0]   tx_next_seq;
  logic         host_ack_valid;
  logic [9:0]   host_ack_seq;
  logic         host_nak_valid;
  logic [9:0]   host_nak_seq;
  logic [27:0]  host_credit_units;
  logic         crc_error;
  logic         seq_error;

  link_rx u_link_rx (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .link_up           (link_up),
    .restart_seen      (restart_seen),
    .restart_ack_seen  (restart_ack_seen),
    .rxb_count         (rxb_count),
    .rxb_wr_en         (rxb_wr_en),
    .rxb_wr_vl         (rxb_wr_vl),
    .rxb_wr_data       (rxb_wr_data),
    .rx_ack_seq        (rx_ack_seq),
    .nak_req           (nak_req),
    .nak_seq           (nak_seq),
    .nak_sent          (nak_sent),
    .tx_next_seq       (tx_next_seq),
    .host_ack_valid    (host_ack_valid),
    .host_ack_seq      (host_ack_seq),
    .host_nak_valid    (host_nak_valid),
    .host_nak_seq      (host_nak_seq),
    .host_credit_units (host_credit_units),
    .crc_error         (crc_error),
    .seq_error         (seq_error)
  );

  // receive buffers, one per virtual lane
  logic         rxb_rd_req;
  logic [1:0]   rxb_rd_vl;
  logic         rxb_rd_ack;
  logic         rxb_rd_valid;
  logic [255:0] rxb_rd_data;
  logic [27:0]  rx_credit_units;

  vl_buffer u_vl_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .wr_en        (rxb_wr_en),
    .wr_vl        (rxb_wr_vl),
    .wr_data      (rxb_wr_data),
    .count        (rxb_count),
    .rd_req       (rxb_rd_req),
    .rd_vl        (rxb_rd_vl),
    .rd_ack       (rxb_rd_ack),
    .rd_valid     (rxb_rd_valid),
    .rd_data      (rxb_rd_data),
    .credit_units (rx_credit_units)
  );

  // tag store and order lists
  logic [3:0]   head_ready;
  logic         grant;
  logic [1:0]   grant_vl;
  logic         tag_valid;
  logic [63:0]  tag_hdr;
  logic [127:0] tag_payload;
  logic [3:0]   tag_status;
  logic         issue_valid;
  logic [7:0]   issue_tag;
  logic         issue_pop;
  logic         mb_rd_req;
  logic [7:0]   mb_rd_tag;
  logic         mb_rd_ack;
  logic         mb_rd_valid;
  logic [63:0]  mb_rd_hdr;
  logic [127:0] mb_rd_payload;
  logic         rsp_wr_req;
  logic [7:0]   rsp_wr_tag;
  logic [3:0]   rsp_wr_status;
  logic [127:0] rsp_wr_data;
  logic         rsp_wr_ack;
  logic         fail_issued;
  logic [8:0]   tags_in_use;

  tag_tracker u_tag_tracker (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rxb_count     (rxb_count),
    .rxb_rd_req    (rxb_rd_req),
    .rxb_rd_vl     (rxb_rd_vl),
    .rxb_rd_ack    (rxb_rd_ack),
    .rxb_rd_valid  (rxb_rd_valid),
    .rxb_rd_data   (rxb_rd_data),
    .head_ready    (head_ready),
    .grant         (grant),
    .grant_vl      (grant_vl),
    .tx_valid      (tag_valid),
    .tx_hdr        (tag_hdr),
    .tx_payload    (tag_payload),
    .tx_status     (tag_status),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_pop     (issue_pop),
    .mb_rd_req     (mb_rd_req),
    .mb_rd_tag     (mb_rd_tag),
    .mb_rd_ack     (mb_rd_ack),
    .mb_rd_valid   (mb_rd_valid),
    .mb_rd_hdr     (mb_rd_hdr),
    .mb_rd_payload (mb_rd_payload),
    .rsp_wr_req    (rsp_wr_req),
    .rsp_wr_tag    (rsp_wr_tag),
    .rsp_wr_status (rsp_wr_status),
    .rsp_wr_data   (rsp_wr_data),
    .rsp_wr_ack    (rsp_wr_ack),
    .fail_issued   (fail_issued),
    .tags_in_use   (tags_in_use)
  );

  // model side
  model_bridge u_model_bridge (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .model_clk       (model_clk),
    .model_rst_n     (model_rst_sync_n),
    .model_req_valid (model_req_valid),
    .model_req_ready (model_req_ready),
    .model_req_data  (model_req_data),
    .model_req_last  (model_req_last),
    .model_rsp_valid (model_rsp_valid),
    .model_rsp_ready (model_rsp_ready),
    .model_rsp_data  (model_rsp_data),
    .model_rsp_last  (model_rsp_last),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .issue_pop       (issue_pop),
    .mb_rd_req       (mb_rd_req),
    .mb_rd_tag       (mb_rd_tag),
    .mb_rd_ack       (mb_rd_ack),
    .mb_rd_valid     (mb_rd_valid),
    .mb_rd_hdr       (mb_rd_hdr),
    .mb_rd_payload   (mb_rd_payload),
    .rsp_wr_req      (rsp_wr_req),
    .rsp_wr_tag      (rsp_wr_tag),
    .rsp_wr_status   (rsp_wr_status),
    .rsp_wr_data     (rsp_wr_data),
    .rsp_wr_ack      (rsp_wr_ack),
    .fail_issued     (fail_issued)
  );

  // response scheduling with host credit
  logic grant_allow;

  rsp_sched u_rsp_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .link_up           (link_up),
    .head_ready        (head_ready),
    .host_credit_units (host_credit_units),
    .grant_allow       (grant_allow),
    .grant             (grant),
    .grant_vl          (grant_vl)
  );

  // link layer, transmit side
  logic [15:0]  replay_timeout;
  logic [4:0]   fifo_free;
  logic         fifo_wr_en;
  logic [255:0] fifo_wr_data;
  logic         timeout_replay;

  link_tx u_link_tx (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .grant            (grant),
    .grant_vl         (grant_vl),
    .tag_valid        (tag_valid),
    .tag_hdr          (tag_hdr),
    .tag_payload      (tag_payload),
    .tag_status       (tag_status),
    .link_up          (link_up),
    .restart_seen     (restart_seen),
    .restart_ack_seen (restart_ack_seen),
    .rx_ack_seq       (rx_ack_seq),
    .nak_req          (nak_req),
    .nak_seq          (nak_seq),
    .nak_sent         (nak_sent),
    .host_ack_valid   (host_ack_valid),
    .host_ack_seq     (host_ack_seq),
    .host_nak_valid   (host_nak_valid),
    .host_nak_seq     (host_nak_seq),
    .tx_next_seq      (tx_next_seq),
    .rx_credit_units  (rx_credit_units),
    .replay_timeout   (replay_timeout),
    .fifo_free        (fifo_free),
    .fifo_wr_en       (fifo_wr_en),
    .fifo_wr_data     (fifo_wr_data),
    .grant_allow      (grant_allow),
    .timeout_replay   (timeout_replay)
  );

  // transmit FIFO and lanes
  logic         txf_hold;
  logic         txf_valid;
  logic [255:0] txf_data;
  logic         txf_pop;

  tx_fifo u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_free  (fifo_free),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_sync_n),
    .rd_hold  (txf_hold),
    .rd_valid (txf_valid),
    .rd_data  (txf_data),
    .rd_pop   (txf_pop)
  );

  tx_lanes u_tx_lanes (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .hold       (txf_hold),
    .fifo_valid (txf_valid),
    .fifo_data  (txf_data),
    .fifo_pop   (txf_pop),
    .tx_data    (tx_data),
    .tx_ctl     (tx_ctl)
  );

  // trace bus, two fixed stages
  trace_pipe u_trace_pipe (
    .clk       (core_clk),
    .trace_in  (trace_in),
    .trace_out (trace_out)
  );

  // register ring
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  link_regs u_link_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .aligned        (aligned),
    .link_up        (link_up),
    .realign        (realign),
    .crc_error      (crc_error),
    .seq_error      (seq_error),
    .nak_sent       (nak_sent),
    .nak_received   (host_nak_valid),
    .timeout_replay (timeout_replay),
    .eb_overflow    (eb_overflow),
    .eb_count       (eb_count),
    .tags_in_use    (tags_in_use),
    .replay_timeout (replay_timeout)
  );

endmodule

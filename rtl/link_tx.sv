module link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         grant,
  input  logic [1:0]   grant_vl,
  input  logic         tag_valid,
  input  logic [63:0]  tag_hdr,
  input  logic [127:0] tag_payload,
  input  logic [3:0]   tag_status,
  output logic         link_up,
  input  logic         restart_seen,
  input  logic         restart_ack_seen,
  input  logic [9:0]   rx_ack_seq,
  input  logic         nak_req,
  input  logic [9:0]   nak_seq,
  output logic         nak_sent,
  input  logic         host_ack_valid,
  input  logic [9:0]   host_ack_seq,
  input  logic         host_nak_valid,
  input  logic [9:0]   host_nak_seq,
  output logic [9:0]   tx_next_seq,
  input  logic [27:0]  rx_credit_units,
  input  logic [15:0]  replay_timeout,
  input  logic [4:0]   fifo_free,
  output logic         fifo_wr_en,
  output logic [255:0] fifo_wr_data,
  output logic         grant_allow,
  output logic         timeout_replay
);

  import courser_pkg::*;

  localparam int FIFO_DEPTH = 16;

  // a control flit is only added while the fifo and the pipeline hold at most this many flits
  localparam int CTRL_FILL = 4;

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_ACKING,
    LINK_CONFIRMING,
    LINK_UP
  } link_state_e;

  // restart handshake
  link_state_e link_state;
  logic        restart_ack_written;

  // after the host has answered, the link stays down until an acknowledged RESTART has gone into
  // the fifo, since the host may come up only on one
  assign restart_ack_written = fifo_wr_en && fifo_wr_data[LH_TYPE_LO +: 2] == FT_RESTART && fifo_wr_data[LH_NAK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_DOWN;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (restart_seen && restart_ack_seen)
            link_state <= LINK_CONFIRMING;
          else if (restart_seen)
            link_state <= LINK_ACKING;
        end
        LINK_ACKING:     if (restart_ack_seen) link_state <= LINK_CONFIRMING;
        LINK_CONFIRMING: if (restart_ack_written) link_state <= LINK_UP;
        default:         ;
      endcase
    end
  end

  assign link_up = link_state == LINK_UP;

  // grant to tag arrival
  logic       grant_read;
  logic       grant_arrive;
  logic [1:0] grant_read_vl;
  logic [1:0] grant_arrive_vl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read <= 1'b0;
      grant_arrive <= 1'b0;
    end else begin
      grant_read <= grant;
      grant_arrive <= grant_read;
    end
  end

  always_ff @(posedge clk) begin
    grant_read_vl <= grant_vl;
    grant_arrive_vl <= grant_read_vl;
  end

  // pipeline registers shared by the control terms below
  logic         build_send;
  logic         build_store;
  logic         build_data;
  logic         build_replayed;
  logic [9:0]   build_seq;
  logic [191:0] build_body;

  logic             header_valid;
  logic             header_nak;
  logic             header_replayed;
  logic [223:0]     header_flit;
  logic [3:0][31:0] header_partial;

  logic out_replayed;
  logic fifo_wrote;

  logic        replay_active;
  logic        replay_returning;
  logic [9:0]  replay_seq;
  logic [15:0] replay_timer;
  logic        grant_allow_last;

  // replay start
  logic       timer_expired;
  logic       timer_due;
  logic       replay_start;
  logic [9:0] replay_from;

  // an ack accepted while the timer expires wins, as the timer restarts on it
  assign timer_due = timer_expired && !host_ack_valid;
  assign replay_start = link_up && (host_nak_valid || timer_due);
  assign replay_from = (host_nak_valid ? host_nak_seq : host_ack_seq) + 10'd1;

  // flits headed for the fifo that fifo_free does not show yet, including a grant that
  // rsp_sched may still be holding; the later stages are counted a cycle early so that
  // the replay read only waits on a short compare
  logic       header_load;
  logic [3:0] later_count;
  logic [4:0] committed;
  logic [5:0] headroom;

  assign header_load = build_send && !replay_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_count <= 4'd0;
    end else begin
      later_count <= 4'(grant) + 4'(grant_read) + 4'(header_load) + 4'(header_valid && !replay_start)
                   + 4'(fifo_wr_en) + 4'(grant_allow);
    end
  end

  assign committed = 5'(later_count) + 5'(replay_returning) + 5'(build_send);
  assign headroom = 6'(fifo_free) - 6'(later_count);

  // grant window and fifo room are judged a cycle ahead, with margin for the flits that
  // can enter meanwhile, to keep grant_allow short ahead of rsp_sched
  logic [9:0]  unacked;
  logic [10:0] unnumbered;
  logic        grant_permit;

  assign unacked = tx_next_seq - 10'd1 - host_ack_seq;
  assign unnumbered = 11'(unacked) + 11'(grant_read) + 11'(grant_arrive) + 11'(grant_allow_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_permit <= 1'b0;
      grant_allow_last <= 1'b0;
    end else begin
      grant_permit <= unnumbered < 11'(SEQ_WINDOW - 1) && 6'(fifo_free) >= 6'(committed) + 6'd3;
      grant_allow_last <= grant_allow;
    end
  end

  assign grant_allow = grant_permit && link_up && !replay_active && !host_nak_valid && !timer_expired;

  // sources for the build stage
  logic replay_room;
  logic insert_room;
  logic fifo_low;
  logic nak_carried;
  logic nak_pending;
  logic replay_read;
  logic direct_send;
  logic ctrl_insert;

  // grant_allow is low for the whole replay, so the replay read can leave it out
  assign replay_room = !headroom[5] && headroom[4:0] > 5'(replay_returning) + 5'(build_send);
  assign insert_room = replay_room && headroom[4:0] > 5'(replay_returning) + 5'(build_send) + 5'(grant_allow);
  assign fifo_low = 6'(fifo_free) >= 6'(committed) + 6'(FIFO_DEPTH - CTRL_FILL);
  assign nak_carried = (header_valid && header_nak) || nak_sent;
  assign nak_pending = link_up && nak_req && !nak_carried;

  assign replay_read = replay_active && !replay_start && replay_seq != tx_next_seq && !grant_read
                     && !build_store && replay_room;
  assign direct_send = !replay_start && (!replay_active || replay_seq == tx_next_seq);
  assign ctrl_insert = !tag_valid && !replay_returning && !replay_start && !replay_read && insert_room
                     && (fifo_low || (nak_pending && !build_send));

  // response header
  logic [63:0] response_header;

  always_comb begin
    response_header = tag_hdr;
    response_header[TH_OP_LO +: 4] = tag_hdr[TH_OP_LO +: 4] | OP_RESPONSE;
    response_header[TH_STATUS_LO +: 4] = tag_status;
  end

  // replay buffer, two macros side by side
  logic         replay_ce;
  logic [7:0]   replay_addr;
  logic [127:0] replay_wdata_low;
  logic [127:0] replay_wdata_high;
  logic [127:0] replay_rdata_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] replay_rdata_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]   stored_seq;

  assign replay_ce = build_store || replay_read;
  assign replay_addr = build_store ? build_seq[7:0] : replay_seq[7:0];
  assign replay_wdata_low = build_body[127:0];
  assign replay_wdata_high = {54'h0, build_seq, build_body[191:128]};
  assign stored_seq = replay_rdata_high[73:64];

  sram_256x128 u_replay_low (
    .clk   (clk),
    .ce    (replay_ce),
    .we    (build_store),
    .addr  (replay_addr),
    .wdata (replay_wdata_low),
    .rdata (replay_rdata_low)
  );

  sram_256x128 u_replay_high (
    .clk   (clk),
    .ce    (replay_ce),
    .we    (build_store),
    .addr  (replay_addr),
    .wdata (replay_wdata_high),
    .rdata (replay_rdata_high)
  );

  // flit build
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_send <= 1'b0;
      build_store <= 1'b0;
      build_replayed <= 1'b0;
    end else begin
      build_store <= tag_valid;
      build_send <= tag_valid ? direct_send : ((replay_returning && !replay_start) || ctrl_insert);
      build_replayed <= !tag_valid && replay_returning;
    end
  end

  always_ff @(posedge clk) begin
    build_data <= tag_valid || replay_returning;
    if (tag_valid) begin
      build_seq <= tx_next_seq;
      build_body <= {tag_payload, response_header};
    end else if (replay_returning) begin
      build_seq <= stored_seq;
      build_body <= {replay_rdata_high[63:0], replay_rdata_low};
    end else begin
      build_seq <= 10'd0;
      build_body <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      tx_next_seq <= 10'd0;
    end else if (tag_valid) begin
      tx_next_seq <= tx_next_seq + 10'd1;
    end
  end

  // replay state
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      replay_active <= 1'b0;
      replay_returning <= 1'b0;
      replay_seq <= 10'd0;
    end else begin
      replay_returning <= replay_read;
      if (replay_start) begin
        replay_active <= 1'b1;
        replay_seq <= replay_from;
      end else if (replay_read) begin
        replay_seq <= replay_seq + 10'd1;
      end else if (replay_seq == tx_next_seq) begin
        replay_active <= 1'b0;
      end
    end
  end

  logic all_acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_acked <= 1'b1;
    end else begin
      all_acked <= unacked == 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      replay_timer <= 16'd0;
    end else if (host_ack_valid || replay_start || all_acked) begin
      replay_timer <= 16'd0;
    end else begin
      replay_timer <= replay_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      timer_expired <= 1'b0;
    end else begin
      timer_expired <= replay_timeout != 16'd0 && replay_timer >= replay_timeout && !replay_start && !host_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_replay <= 1'b0;
    end else begin
      timeout_replay <= link_up && timer_due && !host_nak_valid;
    end
  end

  // link header from the current state; the credit counts are taken a cycle late, which is
  // harmless for a cumulative count and keeps the vl_buffer path off the crc tree
  logic [1:0]  credit_turn;
  logic [27:0] credit_units;
  logic [31:0] link_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_units <= '0;
    end else begin
      credit_units <= rx_credit_units;
    end
  end

  always_comb begin
    link_header = '0;
    if (!build_data && !link_up) begin
      link_header[LH_TYPE_LO +: 2] = FT_RESTART;
      link_header[LH_NAK] = link_state != LINK_DOWN;
    end else begin
      link_header[LH_TYPE_LO +: 2] = build_data ? FT_DATA : FT_CTRL;
      link_header[LH_SEQ_LO +: SEQ_W] = build_seq;
      link_header[LH_NAK] = nak_pending;
      link_header[LH_ACK_LO +: SEQ_W] = nak_pending ? nak_seq : rx_ack_seq;
      link_header[LH_CVL_LO +: 2] = credit_turn;
      link_header[LH_CREDIT_LO +: CREDIT_W] = credit_units[CREDIT_W * credit_turn +: CREDIT_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_turn <= 2'd0;
    end else if (header_load && (build_data || link_up)) begin
      credit_turn <= credit_turn + 2'd1;
    end
  end

  // crc stage 1
  logic [3:0][31:0] partial_next;

  crc32_partial u_crc_partial (
    .data    ({build_body, link_header}),
    .partial (partial_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_nak <= 1'b0;
      header_replayed <= 1'b0;
    end else begin
      header_valid <= header_load;
      header_nak <= header_load && nak_pending;
      header_replayed <= header_load && build_replayed;
    end
  end

  always_ff @(posedge clk) begin
    header_flit <= {build_body, link_header};
    header_partial <= partial_next;
  end

  // crc stage 2 and fifo write
  logic [31:0] header_crc;

  assign header_crc = header_partial[0] ^ header_partial[1] ^ header_partial[2] ^ header_partial[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
      nak_sent <= 1'b0;
      out_replayed <= 1'b0;
      fifo_wrote <= 1'b0;
    end else begin
      fifo_wr_en <= header_valid && !replay_start;
      nak_sent <= header_valid && header_nak && !replay_start;
      out_replayed <= header_valid && header_replayed && !replay_start;
      fifo_wrote <= fifo_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    fifo_wr_data <= {header_crc, header_flit};
  end

  // each granted flit carries the header of a tag from the granted lane
  assert property (@(posedge clk) disable iff (!rst_n)
    tag_valid |-> grant_arrive && tag_hdr[TH_VL_LO +: 2] == grant_arrive_vl);

  assert property (@(posedge clk) disable iff (!rst_n)
    grant_arrive |-> tag_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(tag_valid && replay_returning));

  assert property (@(posedge clk) disable iff (!rst_n)
    replay_returning && !replay_start |-> stored_seq == replay_seq - 10'd1);

  assert property (@(posedge clk) disable iff (!rst_n)
    later_count == 4'(grant_read) + 4'(grant_arrive) + 4'(header_valid) + 4'(fifo_wr_en) + 4'(fifo_wrote)
                   + 4'(grant_allow_last));

  assert property (@(posedge clk) disable iff (!rst_n)
    link_up |-> unacked <= 10'(SEQ_WINDOW));

  // host nak to first replayed flit in the fifo, given four free entries when the nak arrives
  logic nak_replay_due;
  logic replay_written;

  assign nak_replay_due = host_nak_valid && host_nak_seq + 10'd1 != tx_next_seq && fifo_free >= 5'd4;
  assign replay_written = fifo_wr_en && out_replayed;

  assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    $past(nak_replay_due, 9) |->
      replay_written || $past(replay_written, 1) || $past(replay_written, 2) || $past(replay_written, 3)
      || $past(replay_written, 4) || $past(replay_written, 5) || $past(replay_written, 6)
      || $past(replay_written, 7) || $past(replay_written, 8)
      || $past(replay_start, 1) || $past(replay_start, 2) || $past(replay_start, 3)
      || $past(replay_start, 4) || $past(replay_start, 5) || $past(replay_start, 6)
      || $past(replay_start, 7) || $past(replay_start, 8));

endmodule

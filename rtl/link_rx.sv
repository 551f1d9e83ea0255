module link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  input  logic         link_up,
  output logic         restart_seen,
  output logic         restart_ack_seen,
  input  logic [27:0]  rxb_count,
  output logic         rxb_wr_en,
  output logic [1:0]   rxb_wr_vl,
  output logic [255:0] rxb_wr_data,
  output logic [9:0]   rx_ack_seq,
  output logic         nak_req,
  output logic [9:0]   nak_seq,
  input  logic         nak_sent,
  input  logic [9:0]   tx_next_seq,
  output logic         host_ack_valid,
  output logic [9:0]   host_ack_seq,
  output logic         host_nak_valid,
  output logic [9:0]   host_nak_seq,
  output logic [27:0]  host_credit_units,
  output logic         crc_error,
  output logic         seq_error
);

  import courser_pkg::*;

  // crc stage 1
  logic [3:0][31:0] partial_next;

  crc32_partial u_crc_partial (
    .data    (flit_data[PAY_HI:0]),
    .partial (partial_next)
  );

  logic             crc_valid;
  logic [255:0]     crc_flit;
  logic [3:0][31:0] crc_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc_flit <= flit_data;
    crc_partial <= partial_next;
  end

  // crc stage 2 and sequence check
  logic [9:0]  expected_seq;
  logic [9:0]  seq_offset;
  logic [31:0] crc_value;
  logic        crc_match;

  assign crc_value = crc_partial[0] ^ crc_partial[1] ^ crc_partial[2] ^ crc_partial[3];
  assign crc_match = crc_value == crc_flit[CRC_HI:CRC_LO];
  assign seq_offset = crc_flit[LH_SEQ_LO +: SEQ_W] - expected_seq;

  logic         check_valid;
  logic         check_crc_ok;
  logic         check_in_order;
  logic         check_in_gap;
  logic         check_in_order_shifted;
  logic         check_in_gap_shifted;
  logic         check_ack_ok;
  logic         check_nak_ok;
  logic         check_ack_ok_shifted;
  logic         check_nak_ok_shifted;
  logic [255:0] check_flit;

  // acknowledge window, ack_field in (acked, sent_last] for an ack and [acked, sent_last] for a nak.
  // sent_last lags tx_next_seq by two cycles, which only narrows the window for flits no host
  // can have received yet.
  logic [9:0]  sent_last;
  logic [9:0]  ack_field;
  logic [9:0]  ahead_of_acked;
  logic [9:0]  ahead_of_previous;
  logic [9:0]  behind_sent;
  logic        in_window;
  logic        in_window_shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last <= 10'd1023;
    end else begin
      sent_last <= tx_next_seq - 10'd1;
    end
  end

  assign ack_field = crc_flit[LH_ACK_LO +: SEQ_W];
  assign ahead_of_acked = ack_field - host_ack_seq;
  assign ahead_of_previous = ack_field - check_flit[LH_ACK_LO +: SEQ_W];
  assign behind_sent = sent_last - ack_field;
  assign in_window = 11'(ahead_of_acked) + 11'(behind_sent) < 11'd1024;
  assign in_window_shifted = 11'(ahead_of_previous) + 11'(behind_sent) < 11'd1024;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= crc_valid;
    end
  end

  // the shifted flags assume the flit ahead is accepted, moving expected_seq or acked
  always_ff @(posedge clk) begin
    check_flit <= crc_flit;
    check_crc_ok <= crc_match;
    check_in_order <= seq_offset == 10'd0;
    check_in_gap <= seq_offset >= 10'd1 && seq_offset <= 10'd255;
    check_in_order_shifted <= seq_offset == 10'd1;
    check_in_gap_shifted <= seq_offset >= 10'd2 && seq_offset <= 10'd256;
    check_ack_ok <= in_window && ahead_of_acked != 10'd0;
    check_nak_ok <= in_window;
    check_ack_ok_shifted <= in_window_shifted && ahead_of_previous != 10'd0;
    check_nak_ok_shifted <= in_window_shifted;
  end

  // link decision
  logic [1:0] flit_type;
  logic       good_flit;
  logic       link_flit;
  logic       data_flit;
  logic       restart_flit;

  assign flit_type = check_flit[LH_TYPE_LO +: 2];
  assign good_flit = check_valid && check_crc_ok;
  assign link_flit = good_flit && link_up && (flit_type == FT_CTRL || flit_type == FT_DATA);
  assign data_flit = link_flit && flit_type == FT_DATA;
  assign restart_flit = good_flit && !link_up && flit_type == FT_RESTART;

  // only a host that is up sends CTRL or DATA, so while down one stands for an acknowledged
  // RESTART that was lost on the wire
  logic host_up_flit;

  assign host_up_flit = good_flit && !link_up && (flit_type == FT_CTRL || flit_type == FT_DATA);

  // acknowledge acceptance
  logic acked_moved;
  logic nak_flag;
  logic ack_accept;
  logic nak_accept;

  assign acked_moved = host_ack_valid || host_nak_valid;
  assign nak_flag = check_flit[LH_NAK];
  assign ack_accept = link_flit && !nak_flag && (acked_moved ? check_ack_ok_shifted : check_ack_ok);
  assign nak_accept = link_flit && nak_flag && (acked_moved ? check_nak_ok_shifted : check_nak_ok);

  // credit window
  logic [1:0] credit_vl;
  logic [6:0] credit_field;
  logic [6:0] credit_step;
  logic       credit_accept;

  assign credit_vl = check_flit[LH_CVL_LO +: 2];
  assign credit_field = check_flit[LH_CREDIT_LO +: CREDIT_W];
  assign credit_step = credit_field - host_credit_units[CREDIT_W * credit_vl +: CREDIT_W];
  assign credit_accept = link_flit && credit_step != 7'd0 && credit_step <= 7'(CREDIT_WINDOW);

  // sequence and buffer room
  logic [1:0] data_vl;
  logic [6:0] vl_count;
  logic       write_in_flight;
  logic       vl_room;
  logic       in_order;
  logic       in_gap;
  logic       data_accept;
  logic       data_reject;
  logic       nak_request;

  assign data_vl = check_flit[TXN_LO + TH_VL_LO +: 2];
  assign vl_count = rxb_count[CREDIT_W * data_vl +: CREDIT_W];
  assign write_in_flight = rxb_wr_en && rxb_wr_vl == data_vl;
  assign vl_room = vl_count < 7'(VL_DEPTH - 1) || (vl_count == 7'(VL_DEPTH - 1) && !write_in_flight);
  assign in_order = rxb_wr_en ? check_in_order_shifted : check_in_order;
  assign in_gap = rxb_wr_en ? check_in_gap_shifted : check_in_gap;
  assign data_accept = data_flit && in_order && vl_room;
  assign data_reject = data_flit && ((in_order && !vl_room) || in_gap);
  assign nak_request = (check_valid && !check_crc_ok && link_up) || data_reject;

  // receive buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxb_wr_en <= 1'b0;
    end else begin
      rxb_wr_en <= data_accept;
    end
  end

  always_ff @(posedge clk) begin
    rxb_wr_vl <= data_vl;
    rxb_wr_data <= check_flit;
  end

  // receive sequence state
  logic gap_naked;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      expected_seq <= 10'd0;
      rx_ack_seq <= 10'd1023;
    end else if (data_accept) begin
      expected_seq <= expected_seq + 10'd1;
      rx_ack_seq <= expected_seq;
    end
  end

  // a nak that reaches the fifo closes the gap even if an in-order flit lands in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      gap_naked <= 1'b0;
      nak_req <= 1'b0;
    end else begin
      if (nak_sent) begin
        gap_naked <= 1'b1;
      end else if (data_accept) begin
        gap_naked <= 1'b0;
      end

      if (nak_sent) begin
        nak_req <= 1'b0;
      end else if (nak_request && !gap_naked) begin
        nak_req <= 1'b1;
      end
    end
  end

  assign nak_seq = rx_ack_seq;

  // host acknowledge and credit state
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      host_ack_seq <= 10'd1023;
      host_nak_seq <= 10'd1023;
      host_credit_units <= '0;
    end else begin
      if (ack_accept || nak_accept) begin
        host_ack_seq <= check_flit[LH_ACK_LO +: SEQ_W];
      end

      if (nak_accept) begin
        host_nak_seq <= check_flit[LH_ACK_LO +: SEQ_W];
      end

      for (int vl = 0; vl < VLS; vl++) begin
        if (credit_accept && credit_vl == 2'(vl)) begin
          host_credit_units[CREDIT_W * vl +: CREDIT_W] <= credit_field;
        end
      end
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ack_valid <= 1'b0;
      host_nak_valid <= 1'b0;
      crc_error <= 1'b0;
      seq_error <= 1'b0;
      restart_seen <= 1'b0;
      restart_ack_seen <= 1'b0;
    end else begin
      host_ack_valid <= ack_accept;
      host_nak_valid <= nak_accept;
      crc_error <= check_valid && !check_crc_ok;
      seq_error <= data_reject;
      restart_seen <= restart_flit;
      restart_ack_seen <= (restart_flit && check_flit[LH_NAK]) || host_up_flit;
    end
  end

endmodule

module model_bridge
  import courser_pkg::*;
(
  input  logic         scan_en,
  input  logic         core_clk,
  input  logic         core_rst_n,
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
  input  logic         issue_valid,
  input  logic [7:0]   issue_tag,
  output logic         issue_pop,
  output logic         mb_rd_req,
  output logic [7:0]   mb_rd_tag,
  input  logic         mb_rd_ack,
  input  logic         mb_rd_valid,
  input  logic [63:0]  mb_rd_hdr,
  input  logic [127:0] mb_rd_payload,
  output logic         rsp_wr_req,
  output logic [7:0]   rsp_wr_tag,
  output logic [3:0]   rsp_wr_status,
  output logic [127:0] rsp_wr_data,
  input  logic         rsp_wr_ack,
  output logic         fail_issued
);

  localparam logic [3:0] KIND_RESPONSE = KIND_REQUEST;

  typedef enum logic [2:0] {
    REQ_HOLD,
    REQ_FLUSH_HEAD,
    REQ_FLUSH_DATA,
    REQ_IDLE,
    REQ_READ_HEAD,
    REQ_WRITE_HEAD,
    REQ_READ_DATA,
    REQ_WRITE_DATA
  } req_state_t;

  typedef enum logic [1:0] {
    RSP_IDLE,
    RSP_HEAD,
    RSP_WRITE
  } rsp_state_t;

  logic         core_hold;
  logic         model_hold;
  logic         core_run;
  logic         model_run;

  req_state_t   req_state;
  logic [7:0]   req_tag;
  logic         req_room;
  logic         req_wr_en;
  logic [127:0] req_wr_data;
  logic [6:0]   req_wr_used;
  logic         req_rd_en;
  logic [6:0]   req_rd_used;
  logic         req_rd_odd;
  logic         req_offer;
  logic         flush_delivered;
  logic [7:0]   flush_count;
  logic [7:0]   flush_tag;
  logic         model_in_reset;
  logic         model_in_reset_seen;
  logic         req_flush_head;
  logic [127:0] req_rd_data;

  rsp_state_t   rsp_state;
  logic         flush_sent;
  logic         flushed;
  logic         rsp_rd_en;
  logic [6:0]   rsp_rd_used;
  logic [127:0] rsp_rd_data;
  logic [3:0]   rsp_kind;
  logic         rsp_wr_en;
  logic [6:0]   rsp_wr_used;
  logic         rsp_wr_odd;
  logic [127:0] rsp_fifo_data;
  logic         rsp_stream_odd;
  logic         rsp_beat_odd;
  logic         rsp_after_reset;
  logic         rsp_stale_flush;
  logic         unused_req_wr_odd;
  logic         unused_rsp_rd_odd;

  // both FIFOs reset as one unit
  fifo_reset_bridge u_reset_bridge (
    .a_clk   (core_clk),
    .a_rst_n (core_rst_n),
    .b_clk   (model_clk),
    .b_rst_n (model_rst_n),
    .a_hold  (core_hold),
    .b_hold  (model_hold)
  );

  assign core_run = core_rst_n && !core_hold;
  assign model_run = model_rst_n && !model_hold;

  model_fifo u_req_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_hold  (core_hold),
    .wr_en    (req_wr_en),
    .wr_data  (req_wr_data),
    .wr_used  (req_wr_used),
    .wr_odd   (unused_req_wr_odd),
    .rd_clk   (model_clk),
    .rd_rst_n (model_rst_n),
    .rd_hold  (model_hold),
    .rd_en    (req_rd_en),
    .rd_used  (req_rd_used),
    .rd_odd   (req_rd_odd),
    .rd_data  (req_rd_data)
  );

  model_fifo u_rsp_fifo (
    .scan_en  (scan_en),
    .wr_clk   (model_clk),
    .wr_rst_n (model_rst_n),
    .wr_hold  (model_hold),
    .wr_en    (rsp_wr_en),
    .wr_data  (rsp_fifo_data),
    .wr_used  (rsp_wr_used),
    .wr_odd   (rsp_wr_odd),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_hold  (core_hold),
    .rd_en    (rsp_rd_en),
    .rd_used  (rsp_rd_used),
    .rd_odd   (unused_rsp_rd_odd),
    .rd_data  (rsp_rd_data)
  );

  // request stream, model side
  // the offer is gated by model_run, since a model reset and the synchronized core hold both begin
  // between edges and a registered clear would let one more beat move
  assign req_rd_en = model_run && req_rd_used != 7'd0 && (!req_offer || model_req_ready);
  assign model_req_valid = req_offer && model_run;

  always_ff @(posedge model_clk) begin
    if (!model_run) begin
      req_offer <= 1'b0;
    end else if (req_rd_en) begin
      req_offer <= 1'b1;
    end else if (model_req_ready) begin
      req_offer <= 1'b0;
    end
  end

  always_ff @(posedge model_clk) begin
    if (req_rd_en) begin
      model_req_last <= req_rd_odd;
    end
  end

  assign model_req_data = req_rd_data;

  // tag of the latest FLUSH taken
  assign req_flush_head = !model_req_last && req_rd_data[MB_KIND_LO +: 4] == KIND_FLUSH;

  always_ff @(posedge model_clk) begin
    if (model_run && !flush_delivered && model_req_valid && model_req_ready && req_flush_head) begin
      flush_tag <= req_rd_data[MB_TAG_LO +: 8];
    end
  end

  // latest FLUSH delivered
  always_ff @(posedge model_clk) begin
    if (!model_run) begin
      flush_delivered <= 1'b0;
    end else if (model_req_valid && model_req_ready && model_req_last) begin
      flush_delivered <= 1'b1;
    end
  end

  always_ff @(posedge model_clk) begin
    model_in_reset <= !model_rst_n;
  end

  // response stream, model side
  // a reset can clear the FIFO between the two beats of a response. a beat whose stream position differs
  // from its FIFO slot is the tail of a cut response and is dropped. the endpoint keeps its position across
  // a model reset, so the first beat after one is placed by its last flag.
  assign model_rsp_ready = model_run && rsp_wr_used != 7'd64;
  assign rsp_beat_odd = rsp_after_reset ? model_rsp_last : rsp_stream_odd;
  assign rsp_wr_en = model_rsp_valid && model_rsp_ready && rsp_beat_odd == rsp_wr_odd;

  always_ff @(posedge model_clk) begin
    if (!model_rst_n) begin
      rsp_stream_odd <= 1'b0;
      rsp_after_reset <= 1'b1;
    end else if (model_rsp_valid && model_rsp_ready) begin
      rsp_stream_odd <= !rsp_beat_odd;
      rsp_after_reset <= 1'b0;
    end
  end

  // a FLUSH answer that starts before the latest FLUSH has left or carries another tag is for an
  // older one and loses its kind
  assign rsp_stale_flush = !rsp_wr_odd && model_rsp_data[MB_KIND_LO +: 4] == KIND_FLUSH
                           && (!flush_delivered || model_rsp_data[MB_TAG_LO +: 8] != flush_tag);

  always_comb begin
    rsp_fifo_data = model_rsp_data;
    rsp_fifo_data[MB_KIND_LO +: 4] = rsp_stale_flush ? 4'd0 : model_rsp_data[MB_KIND_LO +: 4];
  end

  // request stream, core side
  // room for a whole request, registered and so one write behind
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      req_room <= 1'b0;
    end else begin
      req_room <= req_wr_used <= 7'd61;
    end
  end

  always_comb begin
    req_wr_en = 1'b0;
    req_wr_data = '0;
    case (req_state)
      REQ_FLUSH_HEAD: begin
        req_wr_en = req_room;
        req_wr_data[MB_TAG_LO +: 8] = flush_count;
        req_wr_data[MB_KIND_LO +: 4] = KIND_FLUSH;
      end
      REQ_FLUSH_DATA: begin
        req_wr_en = 1'b1;
      end
      REQ_WRITE_HEAD: begin
        req_wr_en = mb_rd_valid;
        req_wr_data[MB_TAG_LO +: 8] = req_tag;
        req_wr_data[MB_KIND_LO +: 4] = KIND_REQUEST;
        req_wr_data[63:0] = mb_rd_hdr;
      end
      REQ_WRITE_DATA: begin
        req_wr_en = mb_rd_valid;
        req_wr_data = mb_rd_payload;
      end
      default: begin
      end
    endcase
    req_wr_en = req_wr_en && core_run;
  end

  // the pulse marks the end of a FIFO reset, after which no response of an earlier request can arrive
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fail_issued <= 1'b0;
    end else begin
      fail_issued <= core_run && req_state == REQ_HOLD;
    end
  end

  assign issue_pop = core_run && req_state == REQ_IDLE && flushed && issue_valid && req_room;
  assign mb_rd_req = req_state == REQ_READ_HEAD || req_state == REQ_READ_DATA;
  assign mb_rd_tag = req_tag;
  assign flush_sent = req_state != REQ_HOLD && req_state != REQ_FLUSH_HEAD && req_state != REQ_FLUSH_DATA;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      req_state <= REQ_HOLD;
    end else begin
      case (req_state)
        REQ_HOLD: begin
          req_state <= REQ_FLUSH_HEAD;
        end
        REQ_FLUSH_HEAD: begin
          if (req_room) begin
            req_state <= REQ_FLUSH_DATA;
          end
        end
        REQ_FLUSH_DATA: begin
          req_state <= REQ_IDLE;
        end
        REQ_IDLE: begin
          if (issue_pop) begin
            req_state <= REQ_READ_HEAD;
          end
        end
        REQ_READ_HEAD: begin
          if (mb_rd_ack) begin
            req_state <= REQ_WRITE_HEAD;
          end
        end
        REQ_WRITE_HEAD: begin
          if (mb_rd_valid) begin
            req_state <= REQ_READ_DATA;
          end
        end
        REQ_READ_DATA: begin
          if (mb_rd_ack) begin
            req_state <= REQ_WRITE_DATA;
          end
        end
        REQ_WRITE_DATA: begin
          if (mb_rd_valid) begin
            req_state <= REQ_IDLE;
          end
        end
        default: begin
          req_state <= REQ_HOLD;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_pop) begin
      req_tag <= issue_tag;
    end
  end

  // FLUSH count
  // the count survives a core reset or a model reset alone, so the endpoint can hold no FLUSH with the
  // tag of the latest one until the count wraps. it clears only while both resets are seen at once.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_model_reset (
    .clk (core_clk),
    .d   (model_in_reset),
    .q   (model_in_reset_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && model_in_reset_seen) begin
      flush_count <= '0;
    end else if (core_run && req_state == REQ_HOLD) begin
      flush_count <= flush_count + 1'b1;
    end
  end

  // response stream, core side
  assign rsp_kind = rsp_rd_data[MB_KIND_LO +: 4];
  assign rsp_rd_en = core_run && ((rsp_state == RSP_IDLE && rsp_rd_used >= 7'd2) || rsp_state == RSP_HEAD);
  assign rsp_wr_req = rsp_state == RSP_WRITE;
  assign rsp_wr_data = rsp_wr_status == STATUS_MODEL_RESET ? '0 : rsp_rd_data;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      rsp_state <= RSP_IDLE;
      flushed <= 1'b0;
    end else begin
      case (rsp_state)
        RSP_IDLE: begin
          if (rsp_rd_en) begin
            rsp_state <= RSP_HEAD;
          end
        end
        RSP_HEAD: begin
          if (flushed && rsp_kind == KIND_RESPONSE) begin
            rsp_state <= RSP_WRITE;
          end else begin
            rsp_state <= RSP_IDLE;
          end

          if (flush_sent && rsp_kind == KIND_FLUSH && rsp_rd_data[MB_TAG_LO +: 8] == flush_count) begin
            flushed <= 1'b1;
          end
        end
        RSP_WRITE: begin
          if (rsp_wr_ack) begin
            rsp_state <= RSP_IDLE;
          end
        end
        default: begin
          rsp_state <= RSP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (rsp_state == RSP_HEAD) begin
      rsp_wr_tag <= rsp_rd_data[MB_TAG_LO +: 8];
      rsp_wr_status <= rsp_rd_data[MB_STATUS_LO +: 4];
    end
  end

endmodule

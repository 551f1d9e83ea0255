module ring_node #(
  parameter logic [1:0] NODE_ID = 2'd0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        ring_hold;
  logic        core_hold;

  logic        data_slot;
  logic        frame_taken;
  logic        command;
  logic        accept;
  logic        pending;
  logic        req;
  logic        ack_ring;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] read_result;

  logic        req_core;
  logic        req_seen;
  logic        ack;
  logic [15:0] read_hold;

  // handshake reset as one unit
  fifo_reset_bridge u_reset_bridge (
    .a_clk   (ring_clk),
    .a_rst_n (ring_rst_n),
    .b_clk   (core_clk),
    .b_rst_n (core_rst_n),
    .a_hold  (ring_hold),
    .b_hold  (core_hold)
  );

  // frame decode
  assign command = !data_slot && ring_in[15];
  assign accept = command && ring_in[13:12] == NODE_ID && !ring_in[11] && !pending && !ring_hold;

  // forwarding
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_slot <= 1'b0;
      frame_taken <= 1'b0;
      ring_out <= 16'h0000;
    end else begin
      data_slot <= command;
      frame_taken <= accept;
      if (accept)
        ring_out <= ring_in | 16'h0800;
      else if (frame_taken && !access_write)
        ring_out <= read_result;
      else
        ring_out <= ring_in;
    end
  end

  // access capture
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write <= ring_in[14];
      access_addr <= ring_in[7:0];
    end

    if (frame_taken)
      access_wdata <= ring_in;
  end

  // four-phase request, ring side
  // levels rather than toggles, so a side cleared by its reset looks like a withdrawn request or a
  // missing acknowledge, never like a new request or a completion
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || ring_hold) begin
      pending <= 1'b0;
      req <= 1'b0;
      // the held result goes with the handshake, so the first read after either reset returns 0
      read_result <= 16'h0000;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (pending && !req && !ack_ring) begin
      req <= 1'b1;
    end else if (req && ack_ring) begin
      pending <= 1'b0;
      req <= 1'b0;
      if (!access_write)
        read_result <= read_hold;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  // four-phase request, core side
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_hold) begin
      req_seen <= 1'b0;
      reg_req <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen <= req_core;
      reg_req <= req_core && !req_seen;
      ack <= (ack || reg_req) && req_core;
    end
  end

  // access fields and read data cross as held data, qualified by req and ack
  always_ff @(posedge core_clk) begin
    if (req_core && !req_seen) begin
      reg_write <= access_write;
      reg_addr <= access_addr;
      reg_wdata <= access_wdata;
    end

    if (reg_req && !reg_write)
      read_hold <= reg_rdata;
  end

endmodule

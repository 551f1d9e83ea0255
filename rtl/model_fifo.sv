module model_fifo (
  input  logic         scan_en,
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_hold,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  output logic [6:0]   wr_used,
  output logic         wr_odd,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_hold,
  input  logic         rd_en,
  output logic [6:0]   rd_used,
  output logic         rd_odd,
  output logic [127:0] rd_data
);

  logic [6:0] wr_ptr;
  logic [6:0] wr_gray;
  logic [6:0] wr_gray_sync;
  logic [6:0] wr_ptr_seen;
  logic [6:0] rd_ptr;
  logic [6:0] rd_gray;
  logic [6:0] rd_gray_sync;
  logic [6:0] rd_ptr_seen;
  logic       wr_take;
  logic       rd_take;
  logic       wr_gated_clk;
  logic       rd_gated_clk;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  assign wr_take = wr_en && wr_rst_n && !wr_hold;
  assign rd_take = rd_en && rd_rst_n && !rd_hold;

  // write side
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_hold) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_ptr <= wr_ptr + 7'd1;
      wr_gray <= to_gray(wr_ptr + 7'd1);
    end
  end

  sync_2ff #(
    .WIDTH (7)
  ) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // the decoded pointer is registered to keep the Gray decode out of the enable paths
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_hold) begin
      rd_ptr_seen <= '0;
    end else begin
      rd_ptr_seen <= from_gray(rd_gray_sync);
    end
  end

  assign wr_used = wr_ptr - rd_ptr_seen;
  assign wr_odd = wr_ptr[0];

  // read side
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_hold) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_ptr <= rd_ptr + 7'd1;
      rd_gray <= to_gray(rd_ptr + 7'd1);
    end
  end

  sync_2ff #(
    .WIDTH (7)
  ) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_hold) begin
      wr_ptr_seen <= '0;
    end else begin
      wr_ptr_seen <= from_gray(wr_gray_sync);
    end
  end

  assign rd_used = wr_ptr_seen - rd_ptr;
  assign rd_odd = rd_ptr[0];

  // storage, clocked only when accessed
  clock_gate u_wr_gate (
    .clk       (wr_clk),
    .enable    (wr_take),
    .scan_en   (scan_en),
    .gated_clk (wr_gated_clk)
  );

  clock_gate u_rd_gate (
    .clk       (rd_clk),
    .enable    (rd_take),
    .scan_en   (scan_en),
    .gated_clk (rd_gated_clk)
  );

  for (genvar half = 0; half < 2; half++) begin : g_half
    rf_64x64 u_rf (
      .wclk  (wr_gated_clk),
      .we    (wr_take),
      .waddr (wr_ptr[5:0]),
      .wdata (wr_data[64*half +: 64]),
      .rclk  (rd_gated_clk),
      .re    (rd_take),
      .raddr (rd_ptr[5:0]),
      .rdata (rd_data[64*half +: 64])
    );
  end

`ifndef SYNTHESIS
  always @(posedge wr_clk) begin
    if (wr_take) begin
      assert (wr_used != 7'd64)
        else $error("model_fifo: write to a full FIFO");
    end
  end

  always @(posedge rd_clk) begin
    if (rd_take) begin
      assert (rd_used != 7'd0)
        else $error("model_fifo: read from an empty FIFO");
    end
  end
`endif

endmodule

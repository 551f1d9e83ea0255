module tx_fifo (
  input  logic         scan_en,
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [255:0] wr_data,
  output logic [4:0]   wr_free,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_hold,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  input  logic         rd_pop
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] index;
    index[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  logic wr_hold;
  logic bridge_rd_hold;

  fifo_reset_bridge u_bridge (
    .a_clk   (wr_clk),
    .a_rst_n (wr_rst_n),
    .b_clk   (rd_clk),
    .b_rst_n (rd_rst_n),
    .a_hold  (wr_hold),
    .b_hold  (bridge_rd_hold)
  );

  // write pointer
  logic [4:0] wr_index;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_seen;
  logic [4:0] rd_index_seen;
  logic       wr_full;
  logic       wr_accept;

  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  // full and free both come from the registered read pointer, one cycle older
  // than the synchronizer output, so wr_free never exceeds the true free count
  assign wr_full = (wr_index ^ rd_index_seen) == 5'b10000;
  assign wr_accept = wr_en && wr_rst_n && !wr_hold && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_index <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_index <= wr_index + 1'b1;
      wr_gray <= to_gray(wr_index + 1'b1);
    end
  end

  // free entries after this cycle's write
  logic [4:0] free_now;
  logic [4:0] free_after_write;

  assign free_now = (rd_index_seen - wr_index) ^ 5'b10000;
  assign free_after_write = (rd_index_seen + ~wr_index) ^ 5'b10000;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      rd_index_seen <= '0;
    end else begin
      rd_index_seen <= from_gray(rd_gray_seen);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_hold) begin
      wr_free <= '0;
    end else if (wr_accept) begin
      wr_free <= free_after_write;
    end else begin
      wr_free <= free_now;
    end
  end

  // storage, one gated clock per entry
  logic [255:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] word;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_accept && wr_index[3:0] == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entries[i] = word;
  end

  // read pointer
  logic [4:0]       rd_index;
  logic [DEPTH-1:0] rd_select;
  logic [4:0]       wr_gray_seen;
  logic             rd_take;

  sync_2ff #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign rd_valid = rd_rst_n && !bridge_rd_hold && wr_gray_seen != rd_gray;
  assign rd_take = rd_pop && rd_valid;
  assign rd_hold = bridge_rd_hold || !rd_rst_n;

  // one-hot read select, no address decode in front of the 256-bit mux
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (entries[i] & {256{rd_select[i]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (bridge_rd_hold) begin
      rd_index <= '0;
      rd_gray <= '0;
      rd_select <= DEPTH'(1);
    end else if (rd_take) begin
      rd_index <= rd_index + 1'b1;
      rd_gray <= to_gray(rd_index + 1'b1);
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  // outside a transmit reset the writer never meets a full FIFO
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    wr_en && !wr_hold |-> !wr_full);

endmodule

module elastic_buffer #(
  parameter int DEPTH = 10,
  parameter int WIDTH = 33,
  parameter int COUNT_W = 4
) (
  input  logic               scan_en,
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_overflow,
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  output logic               rd_hold,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               rd_pop,
  output logic [COUNT_W-1:0] rd_count,
  output logic               rd_overflow
);

  // pointers run over the middle 2*DEPTH codes of a reflected Gray code, which
  // is mirrored about its centre, so the wrap from the last code to the first
  // also changes one bit
  localparam int SPAN = 2 * DEPTH;
  localparam int CODE_W = $clog2(SPAN);
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int FIRST = (1 << (CODE_W - 1)) - DEPTH;
  localparam int LAST = FIRST + SPAN - 1;
  localparam logic [CODE_W-1:0] FIRST_CODE = CODE_W'(FIRST);
  localparam logic [CODE_W-1:0] LAST_CODE = CODE_W'(LAST);
  localparam logic [CODE_W-1:0] FAR_CODE = CODE_W'(FIRST + DEPTH);
  localparam logic [CODE_W-1:0] UNUSED_CODES = CODE_W'((1 << CODE_W) - SPAN);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);

  function automatic logic [CODE_W-1:0] to_gray(input logic [CODE_W-1:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [CODE_W-1:0] from_gray(input logic [CODE_W-1:0] gray);
    logic [CODE_W-1:0] index;
    index[CODE_W-1] = gray[CODE_W-1];
    for (int i = CODE_W - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  function automatic logic [CODE_W-1:0] step(input logic [CODE_W-1:0] index);
    return (index == LAST_CODE) ? FIRST_CODE : index + 1'b1;
  endfunction

  logic wr_hold;

  fifo_reset_bridge u_bridge (
    .a_clk   (wr_clk),
    .a_rst_n (wr_rst_n),
    .b_clk   (rd_clk),
    .b_rst_n (rd_rst_n),
    .a_hold  (wr_hold),
    .b_hold  (rd_hold)
  );

  // write pointer
  logic [CODE_W-1:0] wr_index;
  logic [CODE_W-1:0] wr_far_index;
  logic [CODE_W-1:0] wr_gray;
  logic [CODE_W-1:0] wr_far_gray;
  logic [ADDR_W-1:0] wr_addr;
  logic [CODE_W-1:0] rd_gray;
  logic [CODE_W-1:0] rd_gray_seen;
  logic              wr_full;
  logic              wr_accept;

  sync_2ff #(
    .WIDTH (CODE_W)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  // full when the reader sits exactly DEPTH places behind the writer
  assign wr_full = rd_gray_seen == wr_far_gray;
  assign wr_accept = wr_en && wr_rst_n && !wr_hold && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_index <= FIRST_CODE;
      wr_far_index <= FAR_CODE;
      wr_gray <= to_gray(FIRST_CODE);
      wr_far_gray <= to_gray(FAR_CODE);
      wr_addr <= '0;
    end else if (wr_accept) begin
      wr_index <= step(wr_index);
      wr_far_index <= step(wr_far_index);
      wr_gray <= to_gray(step(wr_index));
      wr_far_gray <= to_gray(step(wr_far_index));
      wr_addr <= (wr_addr == LAST_ADDR) ? '0 : wr_addr + 1'b1;
    end
  end

  // sticky overflow
  logic wr_dropped;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_hold) begin
      wr_dropped <= 1'b0;
    end else if (wr_en && wr_full) begin
      wr_dropped <= 1'b1;
    end
  end

  assign wr_overflow = wr_dropped;

  // storage, one gated clock per entry
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_accept && wr_addr == ADDR_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entries[i] = word;
  end

  // read pointer
  logic [CODE_W-1:0] rd_index;
  logic [DEPTH-1:0]  rd_select;
  logic [CODE_W-1:0] wr_gray_seen;
  logic              rd_take;

  sync_2ff #(
    .WIDTH (CODE_W)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  // entries are read only behind the synchronized write pointer
  // the read side reset acts through the bridge hold a cycle later, which keeps
  // it out of the pop path, and the pair is cleared in any case
  assign rd_valid = !rd_hold && wr_gray_seen != rd_gray;
  assign rd_take = rd_pop && rd_valid;

  // one-hot read select keeps the address decode out of the head word path
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (entries[i] & {WIDTH{rd_select[i]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_index <= FIRST_CODE;
      rd_gray <= to_gray(FIRST_CODE);
      rd_select <= DEPTH'(1);
    end else if (rd_take) begin
      rd_index <= step(rd_index);
      rd_gray <= to_gray(step(rd_index));
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  // occupancy seen by the reader, registered a cycle late to stay off the pop path
  logic [CODE_W-1:0] wr_index_seen;
  logic [CODE_W-1:0] distance;

  assign wr_index_seen = from_gray(wr_gray_seen);
  assign distance = wr_index_seen - rd_index;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_hold) begin
      rd_count <= '0;
    end else if (wr_index_seen >= rd_index) begin
      rd_count <= COUNT_W'(distance);
    end else begin
      rd_count <= COUNT_W'(distance - UNUSED_CODES);
    end
  end

  // overflow into the read domain
  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (rd_clk),
    .d   (wr_dropped),
    .q   (rd_overflow)
  );

endmodule

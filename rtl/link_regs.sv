module link_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        aligned,
  input  logic        link_up,
  input  logic        realign,
  input  logic        crc_error,
  input  logic        seq_error,
  input  logic        nak_sent,
  input  logic        nak_received,
  input  logic        timeout_replay,
  input  logic [7:0]  eb_overflow,
  input  logic [31:0] eb_count,
  input  logic [8:0]  tags_in_use,
  output logic [15:0] replay_timeout
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_COUNTER = 8'h04;
  localparam logic [7:0] ADDR_EB_OVERFLOW = 8'h0A;
  localparam logic [7:0] ADDR_EB_PEAK = 8'h10;

  localparam int COUNTERS = 6;
  localparam int LANES = 8;

  logic                write;
  logic [15:0]         scratch;
  logic [COUNTERS-1:0] event_in;
  logic [15:0]         counter [COUNTERS];
  logic [3:0]          peak [LANES];

  assign write = reg_req && reg_write;

  // counter order follows the address map from 04
  assign event_in = {realign, timeout_replay, nak_received, nak_sent, seq_error, crc_error};

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 16'h0000;
      replay_timeout <= 16'd1024;
    end else if (write) begin
      if (reg_addr == ADDR_SCRATCH)
        scratch <= reg_wdata;
      // 1 to 15 is stored as 16, since every replay start restarts the timer and a shorter timeout
      // starts the replay again before its first flit can be acknowledged
      if (reg_addr == ADDR_REPLAY_TIMEOUT)
        replay_timeout <= (reg_wdata != 16'd0 && reg_wdata < 16'd16) ? 16'd16 : reg_wdata;
    end
  end

  // event counters, a clear drops an event in the same cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[i] <= 16'h0000;
      else if (write && reg_addr == ADDR_COUNTER + 8'(i))
        counter[i] <= 16'h0000;
      else if (event_in[i] && counter[i] != 16'hFFFF)
        counter[i] <= counter[i] + 16'd1;
    end
  end

  // buffer peaks
  for (genvar n = 0; n < LANES; n++) begin : g_peak
    always_ff @(posedge clk) begin
      if (!rst_n)
        peak[n] <= 4'd0;
      else if (write && reg_addr == ADDR_EB_PEAK + 8'(n))
        peak[n] <= 4'd0;
      else if (eb_count[4*n +: 4] > peak[n])
        peak[n] <= eb_count[4*n +: 4];
    end
  end

  // read mux
  always_comb begin
    case (reg_addr)
      ADDR_ID:             reg_rdata = 16'hC5A1;
      ADDR_SCRATCH:        reg_rdata = scratch;
      ADDR_REPLAY_TIMEOUT: reg_rdata = replay_timeout;
      ADDR_STATUS:         reg_rdata = {5'd0, tags_in_use, link_up, aligned};
      ADDR_EB_OVERFLOW:    reg_rdata = {8'd0, eb_overflow};
      default:             reg_rdata = 16'h0000;
    endcase

    for (int i = 0; i < COUNTERS; i++)
      if (reg_addr == ADDR_COUNTER + 8'(i))
        reg_rdata = counter[i];

    for (int n = 0; n < LANES; n++)
      if (reg_addr == ADDR_EB_PEAK + 8'(n))
        reg_rdata = {12'd0, peak[n]};
  end

endmodule

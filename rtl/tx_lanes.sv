module tx_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  output logic         fifo_pop,
  output logic [255:0] tx_data,
  output logic [7:0]   tx_ctl
);

  import courser_pkg::*;

  // word slot count, the marker flag is registered a slot ahead
  logic [$clog2(MARKER_INTERVAL)-1:0] slot;
  logic                               marker_slot;
  logic                               send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '1;
      marker_slot <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
      marker_slot <= slot == '1;
    end
  end

  assign send = rst_n && !marker_slot && !hold && fifo_valid;
  assign fifo_pop = send;

  // slot stage
  // the head flit is taken every cycle and the word choice waits a stage, so
  // the pop decision does not drive the 256-bit select
  logic         send_stage;
  logic         marker_stage;
  logic [255:0] flit_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_stage <= 1'b0;
      marker_stage <= 1'b0;
    end else begin
      send_stage <= send;
      marker_stage <= marker_slot;
    end
  end

  always_ff @(posedge clk) begin
    flit_stage <= fifo_data;
  end

  // lane registers
  // a reset turns the lanes to IDLE at the first edge, even for a staged word
  always_ff @(posedge clk) begin
    tx_ctl <= (send_stage && rst_n) ? 8'h00 : 8'hFF;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= {8{CTL_IDLE}};
    end else if (marker_stage) begin
      tx_data <= {8{CTL_MARKER}};
    end else if (send_stage) begin
      tx_data <= flit_stage;
    end else begin
      tx_data <= {8{CTL_IDLE}};
    end
  end

endmodule

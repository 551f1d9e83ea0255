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

  // word slot count, marker in slot 0
  logic [$clog2(MARKER_INTERVAL)-1:0] slot;
  logic                               marker_slot;
  logic                               send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign marker_slot = rst_n && slot == '0;
  assign send = rst_n && !marker_slot && !hold && fifo_valid;
  assign fifo_pop = send;

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ctl <= 8'hFF;
    end else begin
      tx_ctl <= send ? 8'h00 : 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_slot) begin
      tx_data <= {8{CTL_MARKER}};
    end else if (send) begin
      tx_data <= fifo_data;
    end else begin
      tx_data <= {8{CTL_IDLE}};
    end
  end

endmodule

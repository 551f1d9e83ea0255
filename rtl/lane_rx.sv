module lane_rx #(
  parameter int EB_DEPTH = 10
) (
  input  logic        scan_en,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic        rx_ctl,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        eb_hold,
  output logic        eb_valid,
  output logic [32:0] eb_word,
  input  logic        eb_pop,
  output logic [3:0]  eb_count,
  output logic        eb_overflow
);

  import courser_pkg::*;

  // input register, idle words dropped
  logic        keep;
  logic [32:0] word;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      keep <= 1'b0;
    end else begin
      keep <= rx_valid && (!rx_ctl || rx_data == CTL_MARKER);
    end
  end

  always_ff @(posedge rx_clk) begin
    word <= {rx_ctl, rx_data};
  end

  elastic_buffer #(
    .DEPTH   (EB_DEPTH),
    .WIDTH   (33),
    .COUNT_W (4)
  ) u_buffer (
    .scan_en     (scan_en),
    .wr_clk      (rx_clk),
    .wr_rst_n    (rx_rst_n),
    .wr_en       (keep),
    .wr_data     (word),
    .wr_overflow (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_hold     (eb_hold),
    .rd_valid    (eb_valid),
    .rd_data     (eb_word),
    .rd_pop      (eb_pop),
    .rd_count    (eb_count),
    .rd_overflow (eb_overflow)
  );

endmodule

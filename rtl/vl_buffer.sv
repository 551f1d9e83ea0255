module vl_buffer
  import courser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_en,
  input  logic [1:0]   wr_vl,
  input  logic [255:0] wr_data,
  output logic [27:0]  count,
  input  logic         rd_req,
  input  logic [1:0]   rd_vl,
  output logic         rd_ack,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic [27:0]  credit_units
);

  logic [5:0]          wr_ptr [VLS];
  logic [5:0]          rd_ptr [VLS];
  logic [6:0]          fill [VLS];
  logic [CREDIT_W-1:0] units [VLS];
  logic [255:0]        ram_rdata [VLS];
  logic [VLS-1:0]      wr_take;
  logic [VLS-1:0]      rd_take;
  logic [1:0]          rd_vl_q;

  // a write to a full lane is dropped so that unread flits survive a credit violation
  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      wr_take[v] = wr_en && wr_vl == 2'(v) && !fill[v][6];
      rd_take[v] = rd_ack && rd_vl == 2'(v);
    end
  end

  assign rd_ack = rst_n && rd_req && fill[rd_vl] != 7'd0 && !(wr_en && wr_vl == rd_vl);

  for (genvar v = 0; v < VLS; v++) begin : g_lane
    sram_64x256 u_ram (
      .clk   (clk),
      .ce    (wr_take[v] || rd_take[v]),
      .we    (wr_take[v]),
      .addr  (wr_take[v] ? wr_ptr[v] : rd_ptr[v]),
      .wdata (wr_data),
      .rdata (ram_rdata[v])
    );

    assign count[7*v +: 7] = fill[v];
    assign credit_units[7*v +: 7] = units[v];
  end

  // pointers, fill and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VLS; v++) begin
        wr_ptr[v] <= '0;
        rd_ptr[v] <= '0;
        fill[v] <= '0;
        units[v] <= '0;
      end
      rd_valid <= 1'b0;
    end else begin
      for (int v = 0; v < VLS; v++) begin
        if (wr_take[v]) begin
          wr_ptr[v] <= wr_ptr[v] + 6'd1;
        end

        if (rd_take[v]) begin
          rd_ptr[v] <= rd_ptr[v] + 6'd1;
        end

        // one credit unit for every eighth flit read
        if (rd_take[v] && rd_ptr[v][2:0] == 3'd7) begin
          units[v] <= units[v] + 7'd1;
        end

        fill[v] <= fill[v] + 7'(wr_take[v]) - 7'(rd_take[v]);
      end
      rd_valid <= rd_ack;
    end
  end

  always_ff @(posedge clk) begin
    rd_vl_q <= rd_vl;
  end

  assign rd_data = ram_rdata[rd_vl_q];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && wr_en) begin
      assert (fill[wr_vl] != 7'(VL_DEPTH))
        else $error("vl_buffer: write to full lane %0d", wr_vl);
    end
  end
`endif

endmodule

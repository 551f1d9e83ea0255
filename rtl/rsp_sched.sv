module rsp_sched
  import courser_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic [3:0]  head_ready,
  input  logic [27:0] host_credit_units,
  input  logic        grant_allow,
  output logic        grant,
  output logic [1:0]  grant_vl
);

  logic [7:0]          credit [VLS];
  logic [VLS-1:0]      has_credit;
  logic [CREDIT_W-1:0] seen_units [VLS];
  logic [VLS-1:0]      eligible;
  logic                pick_valid;
  logic [1:0]          pick_vl;
  logic [1:0]          last_vl;

  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      eligible[v] = head_ready[v] && has_credit[v];
    end
  end

  // round robin, starting after the last lane granted
  always_comb begin
    logic [1:0] vl;
    pick_valid = 1'b0;
    pick_vl = last_vl;
    for (int step = 1; step <= VLS; step++) begin
      vl = last_vl + 2'(step);
      if (!pick_valid && eligible[vl]) begin
        pick_valid = 1'b1;
        pick_vl = vl;
      end
    end
  end

  // the grant is combinational so that the tag tracker moves its head in the same cycle
  assign grant = rst_n && link_up && grant_allow && pick_valid;
  assign grant_vl = pick_vl;

  // host credit in flits, the late grant picking between two prepared sums
  always_ff @(posedge clk) begin
    logic [CREDIT_W-1:0] delta;
    logic [10:0]         sum;
    logic [10:0]         sum_taken;
    if (!rst_n) begin
      for (int v = 0; v < VLS; v++) begin
        credit[v] <= 8'(VL_DEPTH);
        seen_units[v] <= '0;
      end
      has_credit <= '1;
      last_vl <= 2'(VLS - 1);
    end else if (!link_up) begin
      for (int v = 0; v < VLS; v++) begin
        credit[v] <= 8'(VL_DEPTH);
        seen_units[v] <= host_credit_units[7*v +: 7];
      end
      has_credit <= '1;
    end else begin
      for (int v = 0; v < VLS; v++) begin
        delta = host_credit_units[7*v +: 7] - seen_units[v];
        sum = 11'(credit[v]) + 11'({delta, 3'b000});
        sum_taken = sum - 11'd1;
        if (grant && grant_vl == 2'(v)) begin
          credit[v] <= sum_taken > 11'd255 ? 8'd255 : sum_taken[7:0];
          has_credit[v] <= sum_taken != 11'd0;
        end else begin
          credit[v] <= sum > 11'd255 ? 8'd255 : sum[7:0];
          has_credit[v] <= sum != 11'd0;
        end
        seen_units[v] <= host_credit_units[7*v +: 7];
      end

      if (grant) begin
        last_vl <= grant_vl;
      end
    end
  end

endmodule

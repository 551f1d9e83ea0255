module trace_pipe (
  input  logic         clk,
  input  logic [271:0] trace_in,
  output logic [271:0] trace_out
);

  logic [271:0] stage;

  always_ff @(posedge clk) begin
    stage <= trace_in;
    trace_out <= stage;
  end

endmodule

module crc32_partial (
  input  logic [223:0]      data,
  output logic [3:0][31:0]  partial
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int CHUNK = 56;

  // column i is the remainder contributed by data bit i alone
  function automatic logic [223:0][31:0] crc_columns();
    logic [223:0][31:0] columns;
    logic [31:0] remainder;
    remainder = POLYNOMIAL;
    for (int i = 0; i < 224; i++) begin
      columns[i] = remainder;
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'h0);
    end
    return columns;
  endfunction

  localparam logic [223:0][31:0] COLUMNS = crc_columns();

  // preset and final inversion collapse into one constant, folded into chunk 0
  localparam logic [31:0] OFFSET = courser_pkg::crc32_serial(224'h0);

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      partial[chunk] = (chunk == 0) ? OFFSET : 32'h0;
      for (int i = chunk * CHUNK; i < (chunk + 1) * CHUNK; i++) begin
        partial[chunk] = partial[chunk] ^ (COLUMNS[i] & {32{data[i]}});
      end
    end
  end

endmodule

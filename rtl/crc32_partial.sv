module crc32_partial (
  input  logic [223:0]      data,
  output logic [3:0][31:0]  partial
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int CHUNK = 56;

  // column i, in bits 32*i+31:32*i, is the remainder contributed by data bit i alone
  // The table is a flat vector because Icarus does not take packed array parameters.
  function automatic logic [224*32-1:0] crc_columns();
    logic [224*32-1:0] columns;
    logic [31:0] remainder;
    remainder = POLYNOMIAL;
    for (int i = 0; i < 224; i++) begin
      columns[32*i +: 32] = remainder;
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'h0);
    end
    return columns;
  endfunction

  localparam logic [224*32-1:0] COLUMNS = crc_columns();

  // preset and final inversion collapse into one constant, folded into chunk 0
  localparam logic [31:0] OFFSET = courser_pkg::crc32_serial(224'h0);

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      partial[chunk] = (chunk == 0) ? OFFSET : 32'h0;
      for (int i = chunk * CHUNK; i < (chunk + 1) * CHUNK; i++) begin
        partial[chunk] = partial[chunk] ^ (COLUMNS[32*i +: 32] & {32{data[i]}});
      end
    end
  end

endmodule

// Single-error correction and double-error detection for a label table codeword.
module lfib_secded39_dec (
  input  logic [38:0] codeword,
  output logic [38:0] corrected,     // data and check bits, repaired
  output logic        single_error,  // one bit was flipped and is repaired
  output logic        double_error   // uncorrectable
);

  localparam logic [6:0][31:0] ROW_MASK = {
    32'hFA691888,
    32'hD5549644,
    32'hACB24D22,
    32'h638E2311,
    32'h1F81E0F0,
    32'h007FE00F,
    32'h00001FFF
  };

  logic [6:0]  syndrome;
  logic [38:0] flip;

  // SYNDROME
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = ^(codeword[31:0] & ROW_MASK[row]) ^ codeword[32 + row];
    end
  end

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [6:0] column;
      for (int row = 0; row < 7; row++) begin
        column[row] = ROW_MASK[row][bit_index];
      end
      flip[bit_index] = (syndrome == column);
    end
    for (int row = 0; row < 7; row++) begin
      flip[32 + row] = (syndrome == 7'(1 << row));
    end
  end

  assign corrected = codeword ^ flip;

  // An odd syndrome that matches no column comes from three or more flips.
  assign single_error = (|flip);
  assign double_error = (|syndrome) & ~(|flip);

endmodule

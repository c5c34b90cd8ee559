// Single-error correction and double-error detection for a group table codeword.
module lfib_secded64_dec (
  input  logic [63:0] codeword,
  output logic [63:0] corrected,     // data and check bits, repaired
  output logic        single_error,  // one bit was flipped and is repaired
  output logic        double_error   // uncorrectable
);

  localparam logic [6:0][56:0] ROW_MASK = {
    57'h1FBDDA769A46910,
    57'h1F7BB56D5525488,
    57'h1EF76CDB2C93244,
    57'h1DEEE3B8E388E22,
    57'h1BDE1F87E0781E1,
    57'h17C1FF801FF801F,
    57'h103FFF800007FFF
  };

  logic [6:0]  syndrome;
  logic [63:0] flip;

  // SYNDROME
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = ^(codeword[56:0] & ROW_MASK[row]) ^ codeword[57 + row];
    end
  end

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      logic [6:0] column;
      for (int row = 0; row < 7; row++) begin
        column[row] = ROW_MASK[row][bit_index];
      end
      flip[bit_index] = (syndrome == column);
    end
    for (int row = 0; row < 7; row++) begin
      flip[57 + row] = (syndrome == 7'(1 << row));
    end
  end

  assign corrected = codeword ^ flip;

  // Every odd syndrome names a column, so parity alone separates the cases.
  assign single_error = ^syndrome;
  assign double_error = (|syndrome) & ~(^syndrome);

endmodule

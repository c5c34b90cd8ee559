// Check bit generator for the (64,57) Hsiao code of the group table.
module lfib_secded64_enc (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // The data columns are every odd-weight 7-bit value of weight 3 or more.
  localparam logic [6:0][56:0] ROW_MASK = {
    57'h1FBDDA769A46910,
    57'h1F7BB56D5525488,
    57'h1EF76CDB2C93244,
    57'h1DEEE3B8E388E22,
    57'h1BDE1F87E0781E1,
    57'h17C1FF801FF801F,
    57'h103FFF800007FFF
  };

  logic [6:0] check;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

  assign codeword = {check, data};

endmodule

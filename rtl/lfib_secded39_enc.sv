// Check bit generator for the (39,32) Hsiao code of the label table.
module lfib_secded39_enc (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Each data column has weight 3, and the row weights are 13 or 14.
  localparam logic [6:0][31:0] ROW_MASK = {
    32'hFA691888,
    32'hD5549644,
    32'hACB24D22,
    32'h638E2311,
    32'h1F81E0F0,
    32'h007FE00F,
    32'h00001FFF
  };

  logic [6:0] check;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

  assign codeword = {check, data};

endmodule

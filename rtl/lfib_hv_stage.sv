// One register stage of the header vector.
module lfib_hv_stage (
  input  logic          clk,
  input  logic [1023:0] d,
  output logic [1023:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

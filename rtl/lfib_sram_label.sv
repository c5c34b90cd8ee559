// Label table bank wrapper, one 2048x39 macro.
module lfib_sram_label (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule

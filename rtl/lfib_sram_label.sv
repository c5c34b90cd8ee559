// Label table bank wrapper, one 2048x39 macro behind its own clock gate.
module lfib_sram_label (
  input  logic        clk,
  input  logic        clock_enable,   // every claim on the macro, a superset of ce
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // CLOCK GATE
  // The macro's clock pin draws its energy on every edge, selected or not, so
  // the macro is clocked only in cycles with a claim on it. The test enable is
  // tied low, because the macro holds no scan register.
  logic gated_clk;

  lfib_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

  // ENABLE CHECK
  // Simulation only. A cycle that enables the macro must also open its gate.
`ifndef SYNTHESIS
  gate_open: assert property (@(posedge clk) ce |-> clock_enable)
    else $error("macro enabled with its clock gate shut");
`endif

endmodule

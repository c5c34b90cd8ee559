module lfib_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;
  localparam int SETTLE_CYCLES = 4;

  // CLOCKS
  logic clk;
  logic axi_clk;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk     = 1'b0;
    end
  end

  // DESIGN PORTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic          rst_n;
  logic          axi_rst_n;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          req0_valid;
  logic [31:0]   req0_shim;
  logic [63:0]   req0_ctx;
  logic          req1_valid;
  logic [31:0]   req1_shim;
  logic [63:0]   req1_ctx;
  logic          rsp0_valid;
  logic [1:0]    rsp0_op;
  logic [19:0]   rsp0_label;
  logic [11:0]   rsp0_nhop;
  logic [63:0]   rsp0_ctx;
  logic          rsp1_valid;
  logic [1:0]    rsp1_op;
  logic [19:0]   rsp1_label;
  logic [11:0]   rsp1_nhop;
  logic [63:0]   rsp1_ctx;
  logic          evt_valid;
  logic          evt_ready;
  logic [5:0]    evt_port;
  logic          evt_up;
  logic [1023:0] hv_in;
  logic [1023:0] hv_out;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  /* verilator lint_on UNUSEDSIGNAL */

  lfib u_dut (.*);

  // CONTROL OUTPUT CHECK
  int unsigned checked;
  int unsigned failures;

  // Once the ready outputs have had time to rise, every control output must
  // also hold its idle value. This catches a random start state that a reset
  // failed to clear.
  task automatic check(input string name, input logic [1:0] value, input int width,
                       input logic [1:0] idle);
    string text;
    text = width == 2 ? $sformatf("%b", value) : $sformatf("%b", value[0]);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("reset_x: %s = %s in cycle %0d after reset", name, text, checked);
      end
    end else if (checked > SETTLE_CYCLES && value != idle) begin
      failures++;
      if (failures <= 20) begin
        $display("reset_x: %s = %s, not idle, in cycle %0d after reset", name, text, checked);
      end
    end
  endtask

  // STIMULUS
  task automatic drive_inputs(input logic value);
    scan_in       = {8{value}};
    req0_valid    = value;
    req0_shim     = {32{value}};
    req0_ctx      = {64{value}};
    req1_valid    = value;
    req1_shim     = {32{value}};
    req1_ctx      = {64{value}};
    evt_valid     = value;
    evt_port      = {6{value}};
    evt_up        = value;
    hv_in         = {1024{value}};
    s_axi_awvalid = value;
    s_axi_awaddr  = {16{value}};
    s_axi_awprot  = {3{value}};
    s_axi_wvalid  = value;
    s_axi_wdata   = {32{value}};
    s_axi_wstrb   = {4{value}};
    s_axi_bready  = value;
    s_axi_arvalid = value;
    s_axi_araddr  = {16{value}};
    s_axi_arprot  = {3{value}};
    s_axi_rready  = value;
  endtask

  initial begin
    rst_n     = 1'bx;
    axi_rst_n = 1'bx;
    scan_en   = 1'bx;
    drive_inputs(1'bx);
    checked  = 0;
    failures = 0;

    // Inputs change on the falling edge to keep clear of the sampling edge.
    repeat (2) @(negedge clk);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    scan_en   = 1'b0;
    drive_inputs(1'b0);

    // Release just before a rising edge of axi_clk, after at least
    // RESET_CYCLES rising edges of clk with both resets low.
    repeat (RESET_CYCLES) @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checked++;
      check("rsp0_valid", {1'b0, rsp0_valid}, 1, 2'd0);
      check("rsp0_op", rsp0_op, 2, 2'd0);
      check("rsp1_valid", {1'b0, rsp1_valid}, 1, 2'd0);
      check("rsp1_op", rsp1_op, 2, 2'd0);
      check("evt_ready", {1'b0, evt_ready}, 1, 2'd1);
      check("s_axi_awready", {1'b0, s_axi_awready}, 1, 2'd1);
      check("s_axi_wready", {1'b0, s_axi_wready}, 1, 2'd1);
      check("s_axi_arready", {1'b0, s_axi_arready}, 1, 2'd1);
      check("s_axi_bvalid", {1'b0, s_axi_bvalid}, 1, 2'd0);
      check("s_axi_rvalid", {1'b0, s_axi_rvalid}, 1, 2'd0);
    end

    if (checked != CHECK_CYCLES) begin
      $error("reset_x: only %0d of %0d cycles checked", checked, CHECK_CYCLES);
    end else if (failures != 0) begin
      $error("reset_x: FAIL, %0d bad control output samples in %0d cycles", failures, checked);
    end else begin
      $display("reset_x: PASS, control outputs known and idle in %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule

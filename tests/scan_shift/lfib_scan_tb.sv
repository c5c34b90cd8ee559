// Shift test of the stitched netlist through all eight scan chains.
module lfib_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lfib_scan_chains_pkg::*;

  localparam real PERIOD = 10.0;           // shift clock, both ports
  localparam real SAMPLE_OFFSET = 7.0;     // after the rising edge, in the low phase
  localparam int PATTERN_BITS = 1024;
  localparam int MARGIN = 8;
  localparam int PATTERN_START = MAX_FLOPS + MARGIN;
  localparam int CYCLES = PATTERN_START + PATTERN_BITS + MAX_FLOPS + MARGIN;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  // Both ports carry the same shift clock, so they switch in the same time step.
  logic clk;
  logic axi_clk;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk     = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD / 2);
      clk     = 1'b0;
      axi_clk = 1'b0;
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

  lfib_scan_stages u_stages ();

  // PATTERN
  // Each chain gets zeros until every stage is known, then its own pseudo-random bits, then zeros
  // until the last pattern bit has left the longest chain.
  bit   sent     [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  function automatic void make_pattern();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int t = 0; t < CYCLES; t++) begin
        if (t >= PATTERN_START && t < PATTERN_START + PATTERN_BITS) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          sent[chain][t] = lfsr[0];
        end else begin
          sent[chain][t] = 1'b0;
        end
      end
    end
  endfunction

  // STAGE CHECK
  // A stage behind d flip-flops shows the bit driven d cycles ago, inverted once for each QN on
  // the way. A lockup latch is read in its open phase, so it shows the stage in front of it.
  longint unsigned stage_checks;
  int unsigned     stage_failures;

  task automatic check_stages(input int t);
    logic expected;
    logic value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < STAGES[chain]; position++) begin
        expected = sent[chain][t - DELAY[chain][position]] ^ INVERTS[chain][position];
        value = u_stages.stage(chain, position);
        stage_checks++;
        if (value !== expected) begin
          stage_failures++;
          if (stage_failures <= REPORT_LIMIT) begin
            $display("scan_shift: chain %0d position %0d (%s) is %b, expected %b in cycle %0d",
                     chain, position, NAMES[chain][position], value, expected, t);
          end
        end
      end
    end
  endtask

  // LENGTH
  // The delay and polarity under which the whole pattern reappears at scan_out, or -1.
  function automatic int measured_length(input int chain, output bit inverted);
    bit matched;
    for (int delay = 1; PATTERN_START + PATTERN_BITS + delay <= CYCLES; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        matched = 1'b1;
        for (int t = PATTERN_START; t < PATTERN_START + PATTERN_BITS && matched; t++) begin
          matched = observed[chain][t + delay] === (sent[chain][t] ^ flip[0]);
        end
        if (matched) begin
          inverted = flip[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // STIMULUS
  task automatic drive_inputs();
    req0_valid    = 1'b0;
    req0_shim     = '0;
    req0_ctx      = '0;
    req1_valid    = 1'b0;
    req1_shim     = '0;
    req1_ctx      = '0;
    evt_valid     = 1'b0;
    evt_port      = '0;
    evt_up        = 1'b0;
    hv_in         = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b0;
  endtask

  int unsigned compared     [CHAINS];
  int unsigned mismatches   [CHAINS];
  int          length_found [CHAINS];
  bit          polarity     [CHAINS];

  initial begin
    int failed_chains;
    longint unsigned stages_listed;
    logic expected;

    make_pattern();
    stage_checks   = 0;
    stage_failures = 0;

    // Resets stay asserted for the whole test. The scan flip-flops have none, and with scan_en
    // high neither reset reaches a flip-flop.
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    scan_in   = '0;
    drive_inputs();

    // SHIFT
    // Sample in the low phase, then drive the bit that the next rising edge takes in.
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      #(SAMPLE_OFFSET);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
      end
      if (t >= MAX_FLOPS) begin
        check_stages(t);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][t];
      end
    end

    // CHAIN OUTPUTS
    // observed[t] is sampled before the bit of cycle t goes in, so a chain of n flip-flops gives
    // back the bit of cycle t - n.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      for (int t = FLOPS[chain]; t < CYCLES; t++) begin
        expected = sent[chain][t - FLOPS[chain]] ^ INVERTED[chain];
        compared[chain]++;
        if (observed[chain][t] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("scan_shift: scan_out[%0d] is %b in cycle %0d, expected %b", chain,
                     observed[chain][t], t, expected);
          end
        end
      end
      length_found[chain] = measured_length(chain, polarity[chain]);
      if (length_found[chain] < 0) begin
        $display("scan_shift: chain %0d, %0d flip-flops listed, no length and polarity give the pattern back",
                 chain, FLOPS[chain]);
      end else begin
        $display("scan_shift: chain %0d, %0d flip-flops listed, %s, measured %0d, %s, %0d of %0d bits wrong",
                 chain, FLOPS[chain], INVERTED[chain] ? "inverting" : "not inverting", length_found[chain],
                 polarity[chain] ? "inverting" : "not inverting", mismatches[chain], compared[chain]);
      end
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS + MARGIN
          || length_found[chain] != FLOPS[chain] || polarity[chain] != INVERTED[chain]) begin
        failed_chains++;
      end
    end

    stages_listed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stages_listed += STAGES[chain];
    end
    $display("scan_shift: %0d stage values checked against the chain list, %0d wrong", stage_checks,
             stage_failures);
    if (failed_chains != 0 || stage_failures != 0 || stage_checks != stages_listed * (CYCLES - MAX_FLOPS)) begin
      $error("scan_shift: FAIL, %0d of %0d chains wrong, %0d wrong stage values", failed_chains, CHAINS,
             stage_failures);
    end else begin
      $display("scan_shift: PASS, %0d chains shift %0d pattern bits each, every stage as listed", CHAINS,
               PATTERN_BITS);
    end
    $finish;
  end

endmodule

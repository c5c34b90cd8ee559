`timescale 1ns/1ps

module lfib_count_tb;
  import lfib_model_pkg::*;

  // PORTS
  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic req0_valid;
  logic [31:0] req0_shim;
  logic [63:0] req0_ctx;
  logic req1_valid;
  logic [31:0] req1_shim;
  logic [63:0] req1_ctx;
  logic rsp0_valid;
  logic [1:0] rsp0_op;
  logic [19:0] rsp0_label;
  logic [11:0] rsp0_nhop;
  logic [63:0] rsp0_ctx;
  logic rsp1_valid;
  logic [1:0] rsp1_op;
  logic [19:0] rsp1_label;
  logic [11:0] rsp1_nhop;
  logic [63:0] rsp1_ctx;
  logic evt_valid;
  logic evt_ready;
  logic [5:0] evt_port;
  logic evt_up;
  logic [1023:0] hv_in;
  logic [1023:0] hv_out;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lfib dut (.*);

  // TABLE CONTENTS
  localparam bit [19:0] WINDOW_BASE = 20'h00400;
  localparam int CORRECTED_INDEX = 1;
  localparam int UNCORRECTABLE_INDEX = 2;
  localparam int GROUP_CORRECTED_INDEX = 3;
  localparam int GROUP_UNCORRECTABLE_INDEX = 4;
  localparam int CLEAN_GROUP = 20;
  localparam int CORRECTED_GROUP = 21;
  localparam int UNCORRECTABLE_GROUP = 24;

  string test_name;
  bit checking;  // responses are judged once reset has acted
  int errors;
  longint cycle;
  int sent[2];
  int answered[2];
  int want_op[2][$];

  // CLOCKS
  // axi_clk runs at half the rate of clk, with its rising edges on those of clk.
  initial begin
    real period_ns;
    realtime half_period;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    half_period = period_ns / 2.0;
    clk = 0;
    axi_clk = 0;
    forever begin
      #(half_period);
      clk = 1;
      axi_clk = ~axi_clk;
      #(half_period);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("count bench failed");
    end
    $finish;
  endtask

  initial begin
    #5ms;
    fail("watchdog");
    finish_run();
  end

  // AXI
  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // Signals are driven and ready and valid are read in the middle of the high phase of axi_clk.
  // What is read there holds at the next rising edge, where the handshake takes place.
  task automatic write_reg(bit [15:0] address, bit [31:0] data);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      bit data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_tick();
      if (address_taken) s_axi_awvalid = 0;
      if (data_taken) s_axi_wvalid = 0;
      if (++waited > 1000) begin
        fail($sformatf("write to %h never taken", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    s_axi_bready = 1;
    while (s_axi_bvalid !== 1'b1) begin
      axi_tick();
      if (++waited > 2000) begin
        fail($sformatf("no write response for %h", address));
        s_axi_bready = 0;
        return;
      end
    end
    if (s_axi_bresp !== RESP_OKAY) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
    axi_tick();
    s_axi_bready = 0;
  endtask

  task automatic read_reg(bit [15:0] address, output bit [31:0] data);
    int waited = 0;
    data = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (s_axi_arready !== 1'b1) begin
      axi_tick();
      if (++waited > 1000) begin
        fail($sformatf("read of %h never taken", address));
        s_axi_arvalid = 0;
        return;
      end
    end
    axi_tick();
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    while (s_axi_rvalid !== 1'b1) begin
      axi_tick();
      if (++waited > 2000) begin
        fail($sformatf("no read response for %h", address));
        s_axi_rready = 0;
        return;
      end
    end
    if (s_axi_rresp !== RESP_OKAY) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    axi_tick();
    s_axi_rready = 0;
  endtask

  task automatic expect_reg(string name, bit [15:0] address, bit [31:0] want);
    bit [31:0] got;
    read_reg(address, got);
    if (got !== want) fail($sformatf("%s reads %h, expected %h", name, got, want));
  endtask

  task automatic write_group(int group, bit [56:0] entry);
    write_reg(group_addr(group, 0), entry[31:0]);
    write_reg(group_addr(group, 1), {7'd0, entry[56:32]});
  endtask

  // LOOKUPS
  // Each lane's result is checked against the operation expected for its request, in order.
  task automatic lookup(bit lane0, bit lane1, int index, int op);
    @(negedge clk);
    req0_valid = lane0;
    req1_valid = lane1;
    req0_shim = {WINDOW_BASE + 20'(index), 12'h5A5};
    req1_shim = {WINDOW_BASE + 20'(index), 12'hA5A};
    if (lane0) begin
      want_op[0].push_back(op);
      sent[0]++;
    end
    if (lane1) begin
      want_op[1].push_back(op);
      sent[1]++;
    end
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      req0_valid = 0;
      req1_valid = 0;
    end
  endtask

  always @(negedge clk) begin
    if (checking && rsp0_valid === 1'b1) check_response(0, rsp0_op);
    if (checking && rsp1_valid === 1'b1) check_response(1, rsp1_op);
  end

  function automatic void check_response(int lane, logic [1:0] op);
    answered[lane]++;
    if (want_op[lane].size() == 0) begin
      fail($sformatf("lane %0d answered with no request open", lane));
      return;
    end
    begin
      int want = want_op[lane].pop_front();
      if (op !== 2'(want)) fail($sformatf("lane %0d answered op %0d, expected %0d", lane, op, want));
    end
  endfunction

  // A burst of lookups on one entry, as single-lane and dual-lane cycles in a fixed pattern,
  // adding exactly count to the entry's error counter. Dual-lane cycles make the counter step
  // by two across its carry boundaries, and single-lane ones by one.
  task automatic burst(int index, int op, int count);
    int left = count;
    int step = 0;
    while (left > 0) begin
      case (step % 5)
        0, 3: begin
          if (left >= 2) begin
            lookup(1, 1, index, op);
            left -= 2;
          end else begin
            lookup(1, 0, index, op);
            left -= 1;
          end
        end
        1: begin
          lookup(0, 1, index, op);
          left -= 1;
        end
        default: begin
          lookup(1, 0, index, op);
          left -= 1;
        end
      endcase
      step++;
    end
    idle(16);
  endtask

  // COUNTER CHECKS
  // The counts are read at points either side of each six-bit carry of the counter, after
  // steps of one and of two.
  task automatic count_up(string name, bit [15:0] address, int index, int op, int stops[$]);
    int count = 0;
    foreach (stops[i]) begin
      burst(index, op, stops[i] - count);
      count = stops[i];
      expect_reg(name, address, 32'(count > 65535 ? 65535 : count));
    end
  endtask

  // SETUP
  task automatic setup_tables();
    bit [56:0] clean = group_entry(12'h111, 12'h222, 6'd1, 6'd2, 10'd0, 1'b1, 1'b1, 9'd0);

    write_reg(REG_WIN_BASE, {12'd0, WINDOW_BASE});
    write_reg(REG_WIN_SIZE, 32'd16);
    write_group(CLEAN_GROUP, clean);

    write_reg(REG_ERR_INJECT, inject_word(7, -1, 2'b00));
    write_group(CORRECTED_GROUP, clean);
    write_reg(REG_ERR_INJECT, inject_word(3, 40, 2'b00));
    write_group(UNCORRECTABLE_GROUP, clean);

    write_reg(REG_ERR_INJECT, inject_word(5, -1, 2'b00));
    write_reg(label_addr(CORRECTED_INDEX), label_entry(1'b1, 20'd900, 1'b0, 10'(CLEAN_GROUP)));
    write_reg(REG_ERR_INJECT, inject_word(2, 30, 2'b00));
    write_reg(label_addr(UNCORRECTABLE_INDEX), label_entry(1'b1, 20'd901, 1'b0, 10'(CLEAN_GROUP)));
    write_reg(label_addr(GROUP_CORRECTED_INDEX), label_entry(1'b1, 20'd902, 1'b0, 10'(CORRECTED_GROUP)));
    write_reg(label_addr(GROUP_UNCORRECTABLE_INDEX), label_entry(1'b1, 20'd903, 1'b0, 10'(UNCORRECTABLE_GROUP)));
    expect_reg("ERR_INJECT", REG_ERR_INJECT, 0);
  endtask

  // RUNS
  initial begin
    static int carry_stops[$] = '{63, 65, 127, 128, 190, 193, 255, 256, 320};
    static int saturate_stops[$] = '{65533, 65535, 65537};
    bit [31:0] address;

    if (!$value$plusargs("test=%s", test_name)) test_name = "carry";
    errors = 0;
    checking = 0;
    cycle = 0;
    rst_n = 0;
    axi_rst_n = 0;
    req0_valid = 0;
    req0_shim = 0;
    req0_ctx = 0;
    req1_valid = 0;
    req1_shim = 0;
    req1_ctx = 0;
    evt_valid = 0;
    evt_port = 0;
    evt_up = 0;
    hv_in = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = 0;
    sent = '{0, 0};
    answered = '{0, 0};

    repeat (10) @(negedge clk);
    axi_tick();
    rst_n = 1;
    axi_rst_n = 1;
    repeat (6) @(negedge clk);
    checking = 1;
    expect_reg("ID", REG_ID, ID_VALUE);
    setup_tables();

    if (test_name == "carry") begin
      count_up("LABEL_UNCORRECTABLE", REG_LABEL_UNCORRECTABLE, UNCORRECTABLE_INDEX, OP_DROP, carry_stops);
      count_up("LABEL_CORRECTED", REG_LABEL_CORRECTED, CORRECTED_INDEX, OP_SWAP, carry_stops);
      count_up("GROUP_UNCORRECTABLE", REG_GROUP_UNCORRECTABLE, GROUP_UNCORRECTABLE_INDEX, OP_DROP, carry_stops);
      count_up("GROUP_CORRECTED", REG_GROUP_CORRECTED, GROUP_CORRECTED_INDEX, OP_SWAP, carry_stops);
      expect_reg("LABEL_UNCORRECTABLE", REG_LABEL_UNCORRECTABLE, 320);
      expect_reg("LABEL_CORRECTED", REG_LABEL_CORRECTED, 320);
      expect_reg("GROUP_UNCORRECTABLE", REG_GROUP_UNCORRECTABLE, 320);
      read_reg(REG_LABEL_ERROR_ADDR, address);
      if (address[31] !== 1'b1 || address[12:0] !== 13'(UNCORRECTABLE_INDEX))
        fail($sformatf("LABEL_ERROR_ADDR reads %h", address));
      write_reg(REG_LABEL_UNCORRECTABLE, 0);
      expect_reg("LABEL_UNCORRECTABLE", REG_LABEL_UNCORRECTABLE, 0);
      count_up("LABEL_UNCORRECTABLE", REG_LABEL_UNCORRECTABLE, UNCORRECTABLE_INDEX, OP_DROP, '{1, 64, 66});
    end else if (test_name == "saturate") begin
      count_up("LABEL_UNCORRECTABLE", REG_LABEL_UNCORRECTABLE, UNCORRECTABLE_INDEX, OP_DROP, saturate_stops);
      expect_reg("LABEL_CORRECTED", REG_LABEL_CORRECTED, 0);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    idle(20);
    for (int lane = 0; lane < 2; lane++) begin
      if (answered[lane] != sent[lane])
        fail($sformatf("lane %0d answered %0d of %0d lookups", lane, answered[lane], sent[lane]));
    end
    $display("lookups: lane 0 %0d, lane 1 %0d, in %0d cycles", sent[0], sent[1], cycle);
    finish_run();
  end

endmodule

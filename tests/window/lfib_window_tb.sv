`timescale 1ns/1ps

module lfib_window_tb;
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
  // Entries 0 to 47 and 8,144 to 8,191 are written, entry i with outgoing label 0x10000 + i
  // and group i mod 8, so that every SWAP names the entry that decided it.
  localparam int END_ENTRIES = 48;
  localparam int GROUPS = 8;
  localparam bit [19:0] OUT_LABEL_BASE = 20'h10000;
  localparam bit [11:0] PRIMARY_HOP_BASE = 12'h100;
  localparam bit [11:0] BACKUP_HOP_BASE = 12'h200;
  localparam int SPARE_PORT = 62;
  localparam int WINDOW_LIMIT = 8192;

  localparam int LATENCY = 8;
  localparam int DRAIN_CYCLES = 24;  // after a B response, before the next window write
  localparam longint CYCLE_LIMIT = 200000;

  typedef struct {
    bit [19:0] base;
    bit [13:0] size;
  } window_t;

  typedef struct {
    bit [1:0] op;
    bit [19:0] label;
    bit [11:0] hop;
  } result_t;

  typedef enum {SAME, OLD, NEW, WRONG} decision_t;

  string test_name;
  bit checking;
  bit sweeping;
  int errors;
  longint cycle;

  bit [19:0] entry_label[int];
  int entry_group[int];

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
    if (errors <= 20) $display("ERROR %s (cycle %0d)", message, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("window bench failed");
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  function automatic string show_window(window_t window);
    return $sformatf("base %h size %0d", window.base, window.size);
  endfunction

  function automatic string show_result(result_t result);
    case (result.op)
      OP_SWAP: return $sformatf("SWAP label %h hop %h", result.label, result.hop);
      OP_POP: return $sformatf("POP hop %h", result.hop);
      OP_PUNT: return result.label == 0 && result.hop == 0 ? "PUNT" : $sformatf("PUNT label %h hop %h", result.label,
                                                                               result.hop);
      OP_DROP: return result.label == 0 && result.hop == 0 ? "DROP" : $sformatf("DROP label %h hop %h", result.label,
                                                                               result.hop);
      default: return $sformatf("op %b label %h hop %h", result.op, result.label, result.hop);
    endcase
  endfunction

  // AXI
  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // Signals are driven and ready and valid are read in the middle of the high phase of axi_clk.
  // What is read there holds at the next rising edge, where the handshake takes place. A request
  // presented from cycle answered on is sampled after the B handshake.
  task automatic write_reg(bit [15:0] address, bit [31:0] data, output longint taken, output longint answered);
    int waited = 0;
    taken = NEVER;
    answered = NEVER;
    if (axi_clk !== 1'b1) axi_tick();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      bit data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_taken || data_taken) taken = cycle + 1;
      axi_tick();
      if (address_taken) s_axi_awvalid = 0;
      if (data_taken) s_axi_wvalid = 0;
      if (++waited > 1000) begin
        fail($sformatf("write not taken: address %h", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    s_axi_bready = 1;
    while (s_axi_bvalid !== 1'b1) begin
      axi_tick();
      if (++waited > 2000) begin
        fail($sformatf("write not answered: address %h", address));
        s_axi_bready = 0;
        return;
      end
    end
    answered = cycle + 1;
    if (s_axi_bresp !== RESP_OKAY)
      fail($sformatf("write response: address %h data %h answered %b, not OKAY", address, data, s_axi_bresp));
    axi_tick();
    s_axi_bready = 0;
  endtask

  task automatic write_table(bit [15:0] address, bit [31:0] data);
    longint taken;
    longint answered;
    write_reg(address, data, taken, answered);
  endtask

  task automatic read_reg(bit [15:0] address, output bit [31:0] data);
    int waited = 0;
    data = 0;
    if (axi_clk !== 1'b1) axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (s_axi_arready !== 1'b1) begin
      axi_tick();
      if (++waited > 1000) begin
        fail($sformatf("read not taken: address %h", address));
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
        fail($sformatf("read not answered: address %h", address));
        s_axi_rready = 0;
        return;
      end
    end
    if (s_axi_rresp !== RESP_OKAY) fail($sformatf("read response: address %h answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    axi_tick();
    s_axi_rready = 0;
  endtask

  // TABLE SETUP
  // The lanes are idle here, so no table write waits for a bank.
  task automatic write_entry(int index);
    entry_label[index] = OUT_LABEL_BASE + 20'(index);
    entry_group[index] = index % GROUPS;
    write_table(label_addr(index), label_entry(1'b1, entry_label[index], 1'b0, 10'(entry_group[index])));
  endtask

  task automatic program_tables();
    for (int group = 0; group < GROUPS; group++) begin
      bit [56:0] entry = group_entry(PRIMARY_HOP_BASE + 12'(group), BACKUP_HOP_BASE + 12'(group), 6'(group),
                                     6'(SPARE_PORT), 10'd0, 1'b1, 1'b1, 9'd0);
      write_table(group_addr(group, 0), entry[31:0]);
      write_table(group_addr(group, 1), {7'd0, entry[56:32]});
    end
    for (int index = 0; index < END_ENTRIES; index++) write_entry(index);
    for (int index = WINDOW_LIMIT - END_ENTRIES; index < WINDOW_LIMIT; index++) write_entry(index);
  endtask

  // EXPECTED RESULTS
  function automatic result_t decide(bit [19:0] label, window_t window);
    result_t result = '{OP_PUNT, 20'd0, 12'd0};
    int limit = window.size > WINDOW_LIMIT ? WINDOW_LIMIT : int'(window.size);
    int offset = int'(label) - int'(window.base);
    if (label < 16 || label < window.base || offset >= limit) return result;
    if (!entry_group.exists(offset)) begin
      fail($sformatf("bench: label %h indexes entry %0d, which is not written, under %s", label, offset,
                     show_window(window)));
      return result;
    end
    result.op = OP_SWAP;
    result.label = entry_label[offset];
    result.hop = PRIMARY_HOP_BASE + 12'(entry_group[offset]);
    return result;
  endfunction

  function automatic bit same_result(result_t first, result_t second);
    return first.op === second.op && first.label === second.label && first.hop === second.hop;
  endfunction

  // WINDOW WRITES
  // Window k holds from write k on, and write k opens epoch k. A response in epoch k may come
  // from window k - 1 or window k, since its request may have passed the window check before
  // the write was offered or after it.
  window_t windows[$];
  longint taken_at[$];
  longint answered_at[$];
  longint first_new_at[$];
  string first_new[$];
  int old_count[$];
  int new_count[$];
  string write_name[$];
  bit moved[$];  // opened by a window write under lookups
  int epoch;
  int window_writes;

  function automatic void open_epoch(window_t window, string name, bit move);
    windows.push_back(window);
    taken_at.push_back(NEVER);
    answered_at.push_back(NEVER);
    first_new_at.push_back(NEVER);
    first_new.push_back("");
    old_count.push_back(0);
    new_count.push_back(0);
    write_name.push_back(name);
    moved.push_back(move);
    epoch = windows.size() - 1;
  endfunction

  task automatic write_window(bit [15:0] address, bit [31:0] data);
    window_t window = windows[epoch];
    string name = address == REG_WIN_BASE ? "WIN_BASE" : "WIN_SIZE";
    longint taken;
    longint answered;
    bit [31:0] value;
    close_epoch();
    if (axi_clk !== 1'b1) axi_tick();
    if (address == REG_WIN_BASE) window.base = data[19:0];
    else window.size = data[13:0];
    open_epoch(window, $sformatf("%s write of %h", name, data), 1'b1);
    window_writes++;
    write_reg(address, data, taken, answered);
    taken_at[epoch] = taken;
    answered_at[epoch] = answered;
    read_reg(address, value);
    if (value !== (address == REG_WIN_BASE ? {12'd0, window.base} : {18'd0, window.size}))
      fail($sformatf("register readback: %s reads %h after the write of %h", name, value, data));
    while (cycle < answered + DRAIN_CYCLES) @(negedge clk);
  endtask

  // A window write under lookups must change the lookups' window within its epoch
  function automatic void close_epoch();
    if (sweeping && moved[epoch] && new_count[epoch] == 0)
      fail($sformatf("window unchanged: no lookup after the %s used %s", write_name[epoch],
                     show_window(windows[epoch])));
  endfunction

  // LOOKUPS
  // Both lanes look up in every cycle, walking the same list of labels from different places.
  // The base tests start lane 1 half the list ahead, so that in every cycle one lane looks up
  // around the low ends and the other around the high ends.
  typedef struct {
    bit [19:0] label;
    longint at;
    bit [63:0] packet_context;
  } request_t;

  bit [19:0] sweep[$];
  int sweep_step;
  int lane_shift;
  request_t open[2][$];
  longint lookups;

  function automatic void present(int lane, bit [19:0] label);
    request_t request = '{label, cycle, {8'hC0 + 8'(lane), 56'(cycle)}};
    bit [31:0] shim = {label, 12'hA5A ^ 12'(cycle)};
    if (lane == 0) begin
      req0_valid = 1;
      req0_shim = shim;
      req0_ctx = request.packet_context;
    end else begin
      req1_valid = 1;
      req1_shim = shim;
      req1_ctx = request.packet_context;
    end
    open[lane].push_back(request);
    lookups++;
  endfunction

  always @(negedge clk) begin : drive_lookups
    req0_valid = 0;
    req1_valid = 0;
    if (sweeping && rst_n === 1'b1) begin
      present(0, sweep[sweep_step % sweep.size()]);
      present(1, sweep[(sweep_step + lane_shift) % sweep.size()]);
      sweep_step++;
    end
  end

  function automatic void add_range(bit [19:0] first, bit [19:0] last);
    for (int label = int'(first); label <= int'(last); label++) sweep.push_back(20'(label));
  endfunction

  task automatic start_sweep(int shift);
    lane_shift = shift;
    sweep_step = 0;
    sweeping = 1;
    repeat (4 * LATENCY) @(negedge clk);
  endtask

  task automatic stop_sweep();
    close_epoch();
    sweeping = 0;
    repeat (2 * LATENCY) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      if (open[lane].size() != 0) fail($sformatf("lookup lost: lane %0d has %0d lookups unanswered", lane,
                                                 open[lane].size()));
    end
  endtask

  // Skipping one label moves the sweep against the writes, so that successive writes meet
  // different labels in the cycle in which they act
  task automatic shift_sweep();
    sweep_step++;
  endtask

  // RESPONSE CHECKS
  typedef struct {
    bit answered;
    request_t request;
    result_t result;
    decision_t decision;
    string text;
  } seen_t;

  function automatic string since_write(longint at);
    if (taken_at[epoch] == NEVER) return $sformatf("before the %s was taken", write_name[epoch]);
    if (at < taken_at[epoch])
      return $sformatf("%0d cycles before the %s was taken", taken_at[epoch] - at, write_name[epoch]);
    return $sformatf("%0d cycles after the %s was taken", at - taken_at[epoch], write_name[epoch]);
  endfunction

  function automatic seen_t take_response(int lane, logic valid, logic [1:0] op, logic [19:0] label, logic [11:0] hop,
                                          logic [63:0] packet_context);
    seen_t seen;
    result_t old_result;
    result_t new_result;
    seen.answered = 0;
    while (open[lane].size() > 0 && open[lane][0].at + LATENCY < cycle) begin
      fail($sformatf("lookup lost: lane %0d label %h presented at cycle %0d not answered", lane, open[lane][0].label,
                     open[lane][0].at));
      void'(open[lane].pop_front());
    end
    if (valid === 1'b0) return seen;
    if (valid !== 1'b1) begin
      fail($sformatf("response valid: lane %0d rsp_valid is %b", lane, valid));
      return seen;
    end
    if (open[lane].size() == 0) begin
      fail($sformatf("response extra: lane %0d answered with no lookup open", lane));
      return seen;
    end
    seen.request = open[lane].pop_front();
    seen.answered = 1;
    seen.result = '{op, label, hop};
    if (cycle - seen.request.at != LATENCY)
      fail($sformatf("response latency: lane %0d label %h presented at cycle %0d answered %0d cycles later", lane,
                     seen.request.label, seen.request.at, cycle - seen.request.at));
    if (packet_context !== seen.request.packet_context)
      fail($sformatf("response context: lane %0d label %h returned context %h, sent %h", lane, seen.request.label,
                     packet_context, seen.request.packet_context));

    old_result = decide(seen.request.label, windows[epoch > 0 ? epoch - 1 : 0]);
    new_result = decide(seen.request.label, windows[epoch]);
    seen.text = $sformatf("lane %0d label %h presented at cycle %0d gave %s", lane, seen.request.label,
                          seen.request.at, show_result(seen.result));
    seen.decision = WRONG;
    if (same_result(seen.result, new_result)) seen.decision = same_result(old_result, new_result) ? SAME : NEW;
    else if (same_result(seen.result, old_result)) seen.decision = OLD;

    case (seen.decision)
      OLD: seen.text = {seen.text, $sformatf(" (old window, %s)", show_window(windows[epoch - 1]))};
      NEW: seen.text = {seen.text, $sformatf(" (new window, %s)", show_window(windows[epoch]))};
      WRONG: begin
        if (moved[epoch])
          fail($sformatf("window mixed: %s, %s; old window %s gives %s, new window %s gives %s", seen.text,
                         since_write(seen.request.at), show_window(windows[epoch - 1]), show_result(old_result),
                         show_window(windows[epoch]), show_result(new_result)));
        else
          fail($sformatf("lookup wrong: %s, %s gives %s", seen.text, show_window(windows[epoch]),
                         show_result(new_result)));
      end
      default: ;
    endcase
    return seen;
  endfunction

  // The lanes' requests of one cycle come back together, and are judged together
  always @(negedge clk) begin : check_lookups
    seen_t seen[2];
    if (checking) begin
      seen[0] = take_response(0, rsp0_valid, rsp0_op, rsp0_label, rsp0_nhop, rsp0_ctx);
      seen[1] = take_response(1, rsp1_valid, rsp1_op, rsp1_label, rsp1_nhop, rsp1_ctx);
      if (seen[0].answered && seen[1].answered && seen[0].request.at == seen[1].request.at &&
          (seen[0].decision == OLD && seen[1].decision == NEW || seen[0].decision == NEW && seen[1].decision == OLD))
        fail($sformatf("window split: %s, but %s", seen[0].text, seen[1].text));
      for (int lane = 0; lane < 2; lane++) begin
        if (seen[lane].answered && seen[lane].decision == OLD) begin
          old_count[epoch]++;
          if (seen[lane].request.at > first_new_at[epoch])
            fail($sformatf("window reverted: %s, after %s", seen[lane].text, first_new[epoch]));
          else if (seen[lane].request.at >= answered_at[epoch])
            fail($sformatf("window stale: %s, presented %0d cycles after the %s was answered", seen[lane].text,
                           seen[lane].request.at - answered_at[epoch], write_name[epoch]));
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (seen[lane].answered && seen[lane].decision == NEW) begin
          new_count[epoch]++;
          if (first_new_at[epoch] == NEVER) begin
            first_new_at[epoch] = seen[lane].request.at;
            first_new[epoch] = seen[lane].text;
          end
        end
      end
    end
  end

  // TESTS
  task automatic setup_window(window_t window);
    longint taken;
    longint answered;
    write_reg(REG_WIN_SIZE, {18'd0, window.size}, taken, answered);
    write_reg(REG_WIN_BASE, {12'd0, window.base}, taken, answered);
    open_epoch(window, "setup", 1'b0);
    answered_at[epoch] = cycle;
  endtask

  // The base moves between first and second and back, once a round, with the sweep shifted
  // by one label each round
  task automatic base_rounds(bit [19:0] first, bit [19:0] second, int rounds);
    for (int round = 0; round < rounds; round++) begin
      write_window(REG_WIN_BASE, {12'd0, second});
      write_window(REG_WIN_BASE, {12'd0, first});
      shift_sweep();
    end
  endtask

  // Old window 0x313 to 0x2312, new 0x300 to 0x22FF
  task automatic test_base_down();
    setup_window('{20'h00313, 14'd8192});
    add_range(20'h002FE, 20'h00315);
    add_range(20'h022FE, 20'h02315);
    start_sweep(sweep.size() / 2);
    base_rounds(20'h00313, 20'h00300, 24);
    stop_sweep();
  endtask

  // Old window 0x1 to 0x2000, new 0xF to 0x200E. A WIN_SIZE of 16,383 acts as 8,192.
  task automatic test_base_up();
    setup_window('{20'h00001, 14'd16383});
    add_range(20'h0000A, 20'h00021);
    add_range(20'h01FFB, 20'h02012);
    start_sweep(sweep.size() / 2);
    base_rounds(20'h00001, 20'h0000F, 24);
    stop_sweep();
  endtask

  // The base sits so that the window's end crosses a multiple of 8,192
  localparam bit [19:0] FIXED_BASE = 20'h01F00;

  task automatic test_size_change();
    int sizes[$] = '{8180, 8160, 16383, 8146, 0, 8170, 8193, 8150};
    setup_window('{FIXED_BASE, 14'd8150});
    add_range(FIXED_BASE - 20'd3, FIXED_BASE + 20'd4);
    add_range(FIXED_BASE + 20'(WINDOW_LIMIT - END_ENTRIES), FIXED_BASE + 20'(WINDOW_LIMIT + 3));
    start_sweep(sweep.size() / 2);
    for (int round = 0; round < 4; round++) begin
      foreach (sizes[k]) begin
        write_window(REG_WIN_SIZE, 32'(sizes[k]));
      end
      shift_sweep();
    end
    stop_sweep();
  endtask

  function automatic void report_counts();
    int old_total = 0;
    int new_total = 0;
    foreach (windows[k]) begin
      old_total += old_count[k];
      new_total += new_count[k];
    end
    $display("lookups: %0d over %0d window writes, %0d decided by the old window and %0d by the new one", lookups,
             window_writes, old_total, new_total);
  endfunction

  // RUNS
  initial begin
    bit [31:0] value;

    if (!$value$plusargs("test=%s", test_name)) test_name = "base_down";
    errors = 0;
    checking = 0;
    sweeping = 0;
    cycle = 0;
    lookups = 0;
    epoch = 0;
    window_writes = 0;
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
    open_epoch('{20'd0, 14'd0}, "reset", 1'b0);

    repeat (10) @(negedge clk);
    axi_tick();
    rst_n = 1;
    axi_rst_n = 1;
    repeat (6) @(negedge clk);
    checking = 1;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("register readback: ID reads %h", value));
    read_reg(REG_REVISION, value);
    $display("design revision %0d", value);
    program_tables();

    case (test_name)
      "base_down": test_base_down();
      "base_up": test_base_up();
      "size_change": test_size_change();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report_counts();
    $display("run of %0d cycles", cycle);
    finish_run();
  end

endmodule

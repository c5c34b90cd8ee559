`timescale 1ns/1ps

module lfib_reset_tb;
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
  localparam bit [19:0] WINDOW_BASE = 20'h02000;
  localparam bit [31:0] WINDOW_SIZE = 32'd64;
  localparam int LABEL_INDEX = 5;  // LABEL[i], the write under test or the held write
  localparam int OTHER_INDEX = 6;  // LABEL[j], the write taken at the reset edge
  localparam int GROUP_LABEL_INDEX = 7;  // points at the group under test
  localparam int BROKEN_INDEX = 8;  // uncorrectable in both copies
  localparam int FORWARD_GROUP = 20;
  localparam int TEST_GROUP = 40;
  localparam bit [31:0] LABEL_OLD = label_entry(1'b1, 20'h11111, 1'b0, 10'(FORWARD_GROUP));
  localparam bit [31:0] LABEL_NEW = label_entry(1'b1, 20'h22222, 1'b0, 10'(FORWARD_GROUP));
  localparam bit [31:0] OTHER_OLD = label_entry(1'b1, 20'h33333, 1'b0, 10'(FORWARD_GROUP));
  localparam bit [31:0] OTHER_NEW = label_entry(1'b1, 20'h44444, 1'b0, 10'(FORWARD_GROUP));
  localparam int SWEEP_LAST = 25;
  localparam int ANSWER_LIMIT = 3000;  // clk cycles, above the 1,024-cycle access time-out
  localparam longint CYCLE_LIMIT = 400000;

  bit [56:0] forward_entry;
  bit [56:0] group_old;
  bit [56:0] group_new;

  string test_name;
  bit checking;  // responses are judged once reset has acted
  int errors;
  longint cycle;
  bit traffic;  // lane 0 looks up LABEL[i] in every cycle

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
      $error("reset answer bench failed");
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // AXI MONITOR
  // Edges are numbered by the value of cycle before the edge. The monitor reads the handshake
  // signals at each axi_clk edge, before the design's registers update.
  longint address_edge;
  longint data_edge;
  longint read_edge;
  longint reset_edge;  // first axi_clk edge to sample rst_n at 0
  bit reset_high_seen;
  bit [1:0] write_answers[$];
  bit [1:0] read_answers[$];
  bit [31:0] read_data[$];

  always @(posedge axi_clk) begin
    if (rst_n === 1'b0 && reset_high_seen) reset_edge = cycle;
    reset_high_seen = rst_n === 1'b1;
    if (checking) begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_edge = cycle;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_edge = cycle;
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) read_edge = cycle;
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) write_answers.push_back(s_axi_bresp);
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        read_answers.push_back(s_axi_rresp);
        read_data.push_back(s_axi_rdata);
      end
    end
  end

  // AXI MASTER
  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // Signals are driven and ready is read in the middle of the high phase of axi_clk. What is
  // read there holds at the next rising edge, where the handshake takes place.
  task automatic send_write(bit [15:0] address, bit [31:0] data);
    int waited = 0;
    if (axi_clk !== 1'b1) axi_tick();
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
  endtask

  task automatic send_read(bit [15:0] address);
    int waited = 0;
    bit taken = 0;
    if (axi_clk !== 1'b1) axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (!taken) begin
      taken = s_axi_arready === 1'b1;
      axi_tick();
      if (++waited > 1000) begin
        fail($sformatf("read of %h never taken", address));
        break;
      end
    end
    s_axi_arvalid = 0;
  endtask

  task automatic take_write_answer(string what, output bit [1:0] response);
    longint start = cycle;
    response = 2'bxx;
    while (write_answers.size() == 0) begin
      @(negedge clk);
      if (cycle - start > ANSWER_LIMIT) begin
        fail($sformatf("no write response for %s in %0d cycles", what, ANSWER_LIMIT));
        return;
      end
    end
    response = write_answers.pop_front();
  endtask

  task automatic take_read_answer(string what, output bit [1:0] response, output bit [31:0] data);
    longint start = cycle;
    response = 2'bxx;
    data = 'x;
    while (read_answers.size() == 0) begin
      @(negedge clk);
      if (cycle - start > ANSWER_LIMIT) begin
        fail($sformatf("no read response for %s in %0d cycles", what, ANSWER_LIMIT));
        return;
      end
    end
    response = read_answers.pop_front();
    data = read_data.pop_front();
  endtask

  task automatic write_reg(bit [15:0] address, bit [31:0] data);
    bit [1:0] response;
    send_write(address, data);
    take_write_answer($sformatf("%h", address), response);
    if (response !== RESP_OKAY) fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic read_reg(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    send_read(address);
    take_read_answer($sformatf("%h", address), response, data);
    if (response !== RESP_OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic write_group(int group, bit [56:0] entry);
    write_reg(group_addr(group, 0), entry[31:0]);
    write_reg(group_addr(group, 1), {7'd0, entry[56:32]});
  endtask

  task automatic read_group(int group, output bit [56:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    read_reg(group_addr(group, 0), low);
    read_reg(group_addr(group, 1), high);
    entry = {high[24:0], low};
  endtask

  function automatic string answer_name(bit [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // LOOKUPS
  always @(negedge clk) begin
    if (traffic) begin
      req0_valid = 1;
      req0_shim = {WINDOW_BASE + 20'(LABEL_INDEX), 12'h5A5};
    end
  end

  task automatic stop_traffic();
    traffic = 0;
    req0_valid = 0;
  endtask

  task automatic look_up(int index, output bit [1:0] op, output bit [19:0] label, output bit [11:0] hop);
    longint sent;
    op = 'x;
    label = 'x;
    hop = 'x;
    @(negedge clk);
    req0_valid = 1;
    req0_shim = {WINDOW_BASE + 20'(index), 12'h5A5};
    sent = cycle;
    @(negedge clk);
    req0_valid = 0;
    while (rsp0_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle - sent > 16) begin
        fail($sformatf("no lookup result for LABEL[%0d]", index));
        return;
      end
    end
    op = rsp0_op;
    label = rsp0_label;
    hop = rsp0_nhop;
    repeat (2) @(negedge clk);
  endtask

  // RESETS
  // rst_n falls at the falling clk edge before edge first, which is then the first to sample it at 0.
  task automatic core_reset(longint first, int length);
    if (cycle > first) fail($sformatf("reset for edge %0d asked at cycle %0d", first, cycle));
    while (cycle < first) @(negedge clk);
    rst_n = 0;
    while (cycle < first + length) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic restore_window();
    write_reg(REG_WIN_BASE, {12'd0, WINDOW_BASE});
    write_reg(REG_WIN_SIZE, WINDOW_SIZE);
  endtask

  // The transfer must be taken at the axi_clk edge that first samples rst_n at 0, or the
  // run no longer tests that edge.
  function automatic void expect_taken_at_reset(string what, longint reset_at, bit is_read);
    if (reset_edge != reset_at)
      fail($sformatf("%s: rst_n first sampled 0 by axi_clk at edge %0d, planned for edge %0d", what, reset_edge,
                     reset_at));
    if (is_read ? read_edge != reset_at : address_edge != reset_at || data_edge != reset_at)
      fail($sformatf("%s: transfer not taken at the reset edge %0d (address %0d, data %0d, read %0d)", what,
                     reset_at, address_edge, data_edge, read_edge));
  endfunction

  function automatic void expect_quiet(string what);
    if (write_answers.size() != 0 || read_answers.size() != 0)
      fail($sformatf("%s: %0d write and %0d read responses that no transfer asked for", what,
                     write_answers.size(), read_answers.size()));
    write_answers.delete();
    read_answers.delete();
    read_data.delete();
  endfunction

  // ENTRY CHECKS
  // An answer and an entry agree when the write was refused and left the old entry, or was
  // accepted and left the new one.
  task automatic judge_label(string what, bit [1:0] response, int index, bit [31:0] old_value,
                             bit [31:0] new_value, output string outcome);
    bit [31:0] value;
    bit [1:0] op;
    bit [19:0] label;
    bit [11:0] hop;
    read_reg(label_addr(index), value);
    look_up(index, op, label, hop);
    outcome = $sformatf("%s, LABEL[%0d] %s", answer_name(response), index,
                        value === old_value ? "old" : value === new_value ? "new" : $sformatf("%h", value));
    if (!(response === RESP_SLVERR && value === old_value && op === OP_SWAP && label === old_value[30:11]) &&
        !(response === RESP_OKAY && value === new_value && op === OP_SWAP && label === new_value[30:11]))
      fail($sformatf("%s: answered %s, LABEL[%0d] reads %h and looks up op %0d label %h (old %h, new %h)",
                     what, answer_name(response), index, value, op, label, old_value, new_value));
  endtask

  task automatic judge_group(string what, bit [1:0] response, output string outcome);
    bit [56:0] entry;
    bit [1:0] op;
    bit [19:0] label;
    bit [11:0] hop;
    read_group(TEST_GROUP, entry);
    look_up(GROUP_LABEL_INDEX, op, label, hop);
    outcome = $sformatf("%s, GROUP[%0d] %s", answer_name(response), TEST_GROUP,
                        entry === group_old ? "old" : entry === group_new ? "new" : $sformatf("%h", entry));
    if (!(response === RESP_SLVERR && entry === group_old && op === OP_SWAP && hop === group_old[11:0]) &&
        !(response === RESP_OKAY && entry === group_new && op === OP_SWAP && hop === group_new[11:0]))
      fail($sformatf("%s: answered %s, GROUP[%0d] reads %h and looks up op %0d hop %h (old %h, new %h)",
                     what, answer_name(response), TEST_GROUP, entry, op, hop, group_old, group_new));
  endtask

  task automatic refused(string what, bit [1:0] response, bit group_write);
    string outcome;
    if (response !== RESP_SLVERR) fail($sformatf("%s: answered %s, expected SLVERR", what, answer_name(response)));
    if (group_write) judge_group(what, response, outcome);
    else judge_label(what, response, OTHER_INDEX, OTHER_OLD, OTHER_NEW, outcome);
    $display("%s: %s", what, outcome);
  endtask

  // SETUP
  // A group write merges the other entry of its word, which is unwritten after power-up and X in
  // the simulator. Those entries are written first, with the lanes idle.
  task automatic setup_tables();
    restore_window();
    write_group(FORWARD_GROUP ^ 2, 57'd0);
    write_group(TEST_GROUP ^ 2, 57'd0);
    write_group(FORWARD_GROUP, forward_entry);
    write_group(TEST_GROUP, group_old);
    write_reg(label_addr(LABEL_INDEX), LABEL_OLD);
    write_reg(label_addr(OTHER_INDEX), OTHER_OLD);
    write_reg(label_addr(GROUP_LABEL_INDEX), label_entry(1'b1, 20'h55555, 1'b0, 10'(TEST_GROUP)));
  endtask

  // ANSWER SWEEPS
  // A read answered as rst_n comes keeps its data, and an error answer its SLVERR. A read
  // cut off by the reset is refused with rdata 0.
  task automatic answer_sweep();
    string kinds[4] = '{"LABEL read", "WIN_SIZE read", "read of an uncorrectable LABEL", "write to ID"};
    write_reg(REG_ERR_INJECT, inject_word(2, 30, 2'b00));
    write_reg(label_addr(BROKEN_INDEX), LABEL_OLD);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
        string what = $sformatf("%s, rst_n %0d cycles after its handshake", kinds[kind], offset);
        bit [15:0] address = kind == 0 ? label_addr(LABEL_INDEX) : kind == 1 ? REG_WIN_SIZE : label_addr(BROKEN_INDEX);
        bit [31:0] want = kind == 0 ? LABEL_OLD : WINDOW_SIZE;
        bit [1:0] response;
        bit [31:0] data;
        longint handshake;

        axi_tick();
        handshake = cycle + 1;
        if (kind == 3) begin
          if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail($sformatf("%s: slave not ready", what));
          fork
            send_write(REG_ID, 32'h1234_5678);
            core_reset(handshake + offset, 4);
          join
          if (address_edge != handshake || data_edge != handshake)
            fail($sformatf("%s: taken at edges %0d and %0d, planned for %0d", what, address_edge, data_edge, handshake));
          take_write_answer(what, response);
          if (response !== RESP_SLVERR) fail($sformatf("%s: answered %s, expected SLVERR", what, answer_name(response)));
        end else begin
          if (s_axi_arready !== 1'b1) fail($sformatf("%s: slave not ready", what));
          fork
            send_read(address);
            core_reset(handshake + offset, 4);
          join
          if (read_edge != handshake) fail($sformatf("%s: taken at edge %0d, planned for %0d", what, read_edge, handshake));
          take_read_answer(what, response, data);
          if (kind == 2 && !(response === RESP_SLVERR && data === 32'd0))
            fail($sformatf("%s: answered %s with rdata %h, expected SLVERR with 0", what, answer_name(response), data));
          else if (kind < 2 && !(response === RESP_SLVERR && data === 32'd0) && !(response === RESP_OKAY && data === want))
            fail($sformatf("%s: answered %s with rdata %h, expected SLVERR with 0 or OKAY with %h", what,
                           answer_name(response), data, want));
        end
        $display("%s: %s", what, answer_name(response));
        restore_window();
        expect_quiet(what);
      end
    end
  endtask

  // COMMIT SWEEPS
  // Each write is taken at edge E, and rst_n is first sampled 0 at E + offset for 4 cycles.
  task automatic sweep(bit group_write);
    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
      string what = $sformatf("%s write, rst_n %0d cycles after its handshake", group_write ? "GROUP high" : "LABEL",
                              offset);
      string outcome;
      bit [15:0] address = group_write ? group_addr(TEST_GROUP, 1) : label_addr(LABEL_INDEX);
      bit [31:0] data = group_write ? {7'd0, group_new[56:32]} : LABEL_NEW;
      bit [1:0] response;
      longint handshake;

      if (group_write) begin
        write_group(TEST_GROUP, group_old);
        write_reg(group_addr(TEST_GROUP, 0), group_new[31:0]);
      end else begin
        write_reg(label_addr(LABEL_INDEX), LABEL_OLD);
      end
      axi_tick();
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail($sformatf("%s: slave not ready", what));
      handshake = cycle + 1;
      fork
        send_write(address, data);
        core_reset(handshake + offset, 4);
      join
      if (address_edge != handshake || data_edge != handshake)
        fail($sformatf("%s: taken at edges %0d and %0d, planned for %0d", what, address_edge, data_edge, handshake));
      take_write_answer(what, response);
      restore_window();
      if (group_write) judge_group(what, response, outcome);
      else judge_label(what, response, LABEL_INDEX, LABEL_OLD, LABEL_NEW, outcome);
      $display("%s: %s", what, outcome);
      expect_quiet(what);
    end
  endtask

  // HELD WRITE AND RESET EDGE
  // Lane 0 holds LABEL[i]'s bank, so the first write waits in the engine when the second
  // is taken at the axi_clk edge that first samples rst_n at 0.
  task automatic held_write_edge(bit group_write, int lead, int length);
    string what = $sformatf("%s write at the reset edge, rst_n low %0d cycles from %0d before it, engine held",
                            group_write ? "GROUP high" : "LABEL", length, lead);
    string outcome;
    bit [15:0] address = group_write ? group_addr(TEST_GROUP, 1) : label_addr(OTHER_INDEX);
    bit [31:0] data = group_write ? {7'd0, group_new[56:32]} : OTHER_NEW;
    bit [1:0] held_response;
    bit [1:0] response;
    longint reset_at;

    write_reg(label_addr(LABEL_INDEX), LABEL_OLD);
    write_reg(label_addr(OTHER_INDEX), OTHER_OLD);
    write_group(TEST_GROUP, group_old);
    if (group_write) write_reg(group_addr(TEST_GROUP, 0), group_new[31:0]);
    traffic = 1;
    repeat (20) @(negedge clk);
    send_write(label_addr(LABEL_INDEX), LABEL_NEW);
    repeat (20) @(negedge clk);
    axi_tick();
    if (write_answers.size() != 0) fail($sformatf("%s: the first write was answered under traffic", what));
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail($sformatf("%s: slave not ready", what));
    reset_at = cycle + 1;
    fork
      send_write(address, data);
      core_reset(reset_at - lead, length);
    join
    stop_traffic();
    expect_taken_at_reset(what, reset_at, 0);
    take_write_answer({what, ", held write"}, held_response);
    take_write_answer(what, response);
    restore_window();
    judge_label({what, ", held write"}, held_response, LABEL_INDEX, LABEL_OLD, LABEL_NEW, outcome);
    $display("%s, held write: %s", what, outcome);
    refused(what, response, group_write);
    expect_quiet(what);
  endtask

  // HELD RESPONSE AND RESET EDGE
  // The first transfer's response waits for its ready through the reset.
  task automatic held_response_edge(bit is_read, int lead, int length);
    string what = $sformatf("LABEL %s at the reset edge, rst_n low %0d cycles from %0d before it, response held",
                            is_read ? "read" : "write", length, lead);
    string outcome;
    bit [1:0] first_response;
    bit [1:0] response;
    bit [31:0] first_data;
    bit [31:0] data;
    longint reset_at;
    longint start;

    write_reg(label_addr(LABEL_INDEX), LABEL_OLD);
    write_reg(label_addr(OTHER_INDEX), OTHER_OLD);
    if (is_read) begin
      s_axi_rready = 0;
      send_read(label_addr(LABEL_INDEX));
    end else begin
      s_axi_bready = 0;
      send_write(label_addr(LABEL_INDEX), LABEL_NEW);
    end
    start = cycle;
    while ((is_read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > ANSWER_LIMIT) begin
        fail($sformatf("%s: no response to hold", what));
        break;
      end
    end
    axi_tick();
    if ((is_read ? s_axi_arready : s_axi_awready && s_axi_wready) !== 1'b1)
      fail($sformatf("%s: slave not ready", what));
    reset_at = cycle + 1;
    fork
      if (is_read) send_read(label_addr(OTHER_INDEX));
      else send_write(label_addr(OTHER_INDEX), OTHER_NEW);
      core_reset(reset_at - lead, length);
    join
    expect_taken_at_reset(what, reset_at, is_read);
    repeat (10) @(negedge clk);
    axi_tick();
    s_axi_bready = 1;
    s_axi_rready = 1;

    if (is_read) begin
      take_read_answer({what, ", first read"}, first_response, first_data);
      take_read_answer(what, response, data);
      if (!(first_response === RESP_OKAY && first_data === LABEL_OLD) &&
          !(first_response === RESP_SLVERR && first_data === 0))
        fail($sformatf("%s: first read answered %s with %h, LABEL[%0d] holds %h", what, answer_name(first_response),
                       first_data, LABEL_INDEX, LABEL_OLD));
      if (response !== RESP_SLVERR || data !== 0)
        fail($sformatf("%s: answered %s with rdata %h, expected SLVERR with 0", what, answer_name(response), data));
      $display("%s: first read %s, read %s with %h", what, answer_name(first_response), answer_name(response), data);
    end else begin
      take_write_answer({what, ", first write"}, first_response);
      take_write_answer(what, response);
      restore_window();
      judge_label({what, ", first write"}, first_response, LABEL_INDEX, LABEL_OLD, LABEL_NEW, outcome);
      $display("%s, first write: %s", what, outcome);
      refused(what, response, 0);
    end
    restore_window();
    expect_quiet(what);
  endtask

  // RUNS
  initial begin
    bit [31:0] value;

    if (!$value$plusargs("test=%s", test_name)) test_name = "label_sweep";
    forward_entry = group_entry(12'h0AA, 12'h0BB, 6'd1, 6'd2, 10'd0, 1'b1, 1'b1, 9'd0);
    group_old = group_entry(12'h111, 12'h211, 6'd1, 6'd2, 10'd0, 1'b1, 1'b1, 9'h0A5);
    group_new = group_entry(12'h333, 12'h433, 6'd3, 6'd4, 10'd0, 1'b1, 1'b1, 9'h15A);
    errors = 0;
    checking = 0;
    cycle = 0;
    traffic = 0;
    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    reset_edge = -1;
    reset_high_seen = 0;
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

    repeat (10) @(negedge clk);
    axi_tick();
    rst_n = 1;
    axi_rst_n = 1;
    repeat (6) @(negedge clk);
    checking = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    read_reg(REG_REVISION, value);
    $display("design revision %0d", value);
    setup_tables();

    case (test_name)
      "label_sweep": sweep(0);
      "group_sweep": sweep(1);
      "answer_sweep": answer_sweep();
      "held_write_edge": begin
        held_write_edge(0, 0, 4);
        held_write_edge(0, 1, 5);
        held_write_edge(1, 0, 4);
        held_write_edge(1, 1, 5);
        held_write_edge(0, 0, 6);
        held_write_edge(1, 0, 7);
      end
      "held_response_edge": begin
        held_response_edge(0, 0, 8);
        held_response_edge(0, 1, 9);
        held_response_edge(1, 0, 8);
        held_response_edge(1, 1, 9);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run of %0d cycles", cycle);
    finish_run();
  end

endmodule

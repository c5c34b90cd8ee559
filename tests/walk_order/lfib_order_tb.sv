`timescale 1ns/1ps

module lfib_order_tb;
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
  // LABEL[g] points at group g, and a group's next hops are its own number, with bit 11 set
  // for the backup and bit 10 as a version, so that every lookup names the group and selector.
  localparam bit [19:0] WINDOW_BASE = 20'h01000;
  localparam bit [15:0] REG_HOLDOFF_UNIT = 16'h0054;
  localparam int SPARE_PORT = 62;  // backup port of every group, never failed

  // WALK TIMING
  // A group read costs at most 6 cycles with both lanes full, a walk takes up to 40 cycles to
  // start, and a revert up to 80 more for its timer's turn. A walk order bound is twice the
  // walks it covers at that rate, and a revert bound one revert at that rate.
  localparam int GROUP_CYCLES = 6;
  localparam int START_CYCLES = 40;
  localparam int TIMER_CYCLES = 80;
  localparam int FLAP_PERIOD = 150;
  localparam int FLAPS = 20;
  localparam longint CYCLE_LIMIT = 400000;

  string test_name;
  bit checking;  // responses are judged once reset has acted
  int errors;
  longint cycle;
  int revision;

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
      $error("walk order bench failed");
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  function automatic int walk_cycles(int groups);
    return START_CYCLES + GROUP_CYCLES * groups;
  endfunction

  // AXI
  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // Signals are driven and ready and valid are read in the middle of the high phase of axi_clk.
  // What is read there holds at the next rising edge, where the handshake takes place.
  task automatic write_reg(bit [15:0] address, bit [31:0] data);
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
    if (axi_clk !== 1'b1) axi_tick();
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

  task automatic read_pending(output bit [63:0] pending);
    bit [31:0] low;
    bit [31:0] high;
    read_reg(REG_PENDING, low);
    read_reg(REG_PENDING + 16'd4, high);
    pending = {high, low};
  endtask

  task automatic read_walk_count(output int count);
    bit [31:0] value;
    read_reg(REG_WALK_COUNT, value);
    count = int'(value[15:0]);
  endtask

  task automatic read_selector(int group, output bit selector);
    bit [31:0] value;
    read_reg(REG_SELECTOR + 16'(4 * (group / 32)), value);
    selector = value[group % 32];
  endtask

  task automatic expect_selectors(string name, int groups[$], bit want);
    bit [31:0] words[int];
    int wrong = 0;
    int first_wrong = -1;
    foreach (groups[k]) begin
      int word = groups[k] / 32;
      if (!words.exists(word)) read_reg(REG_SELECTOR + 16'(4 * word), words[word]);
      if (words[word][groups[k] % 32] !== want) begin
        if (wrong == 0) first_wrong = groups[k];
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d of %0d selectors not %0d, the first group %0d", name, wrong, groups.size(), want,
                     first_wrong));
  endtask

  // Walks and reverts are over when WALK_STATUS.busy reads 0
  task automatic wait_idle(string name, longint limit, output longint done);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      read_reg(REG_WALK_STATUS, status);
      if (status[0] === 1'b0) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: walks still busy %0d cycles on", name, cycle - start));
        break;
      end
    end
    done = cycle;
    if (status[1] !== 1'b0) fail($sformatf("%s: walk error, WALK_STATUS %h", name, status));
  endtask

  // TABLE SETUP
  function automatic bit [11:0] hop(int group, bit backup, bit version);
    return {backup, version, 10'(group)};
  endfunction

  function automatic bit [56:0] member(int group, int port, int link, bit last, bit valid, bit version);
    return group_entry(hop(group, 0, version), hop(group, 1, version), 6'(port), 6'(SPARE_PORT), 10'(link), last,
                       valid, 9'd0);
  endfunction

  task automatic write_group(int group, bit [56:0] entry);
    write_reg(group_addr(group, 0), entry[31:0]);
    write_reg(group_addr(group, 1), {7'd0, entry[56:32]});
  endtask

  // The tables come out of reset unwritten, and a group write merges the other entry of its word.
  // Every entry is cleared first, with the lanes idle, so that no write under traffic merges an
  // unknown entry. In the simulator that one is X, and its check decides the engine's retry.
  task automatic clear_groups(int count);
    write_reg(group_addr(0, 0), 32'd0);
    for (int group = 0; group < count; group++) write_reg(group_addr(group, 1), 32'd0);
  endtask

  function automatic void list_groups(int first, int count, ref int groups[$]);
    groups.delete();
    for (int k = 0; k < count; k++) groups.push_back(first + k);
  endfunction

  task automatic build_list(int port, int groups[$]);
    foreach (groups[k]) begin
      bit last = k == groups.size() - 1;
      write_group(groups[k], member(groups[k], port, last ? 0 : groups[k + 1], last, 1'b1, 1'b0));
      write_reg(label_addr(groups[k]), label_entry(1'b1, 20'(1000 + groups[k]), 1'b0, 10'(groups[k])));
    end
    write_reg(REG_LIST_HEAD + 16'(4 * port), 32'(groups[0]));
  endtask

  // Reverts of the final revision would undo the selectors that a down walk test checks, so
  // their hold-off is set beyond the length of the run. The base revision ignores the write.
  task automatic hold_reverts(int ports[$]);
    foreach (ports[k]) write_reg(REG_HOLDOFF + 16'(4 * ports[k]), 32'd255);
  endtask

  // PORT EVENTS
  int events_taken;
  longint event_cycle;

  always @(posedge clk) begin
    if (checking && evt_valid === 1'b1 && evt_ready === 1'b1) begin
      events_taken++;
      event_cycle = cycle;
    end
  end

  // Offered at a falling edge, taken at the next rising edge when evt_ready is high there
  task automatic port_event(int port, bit up, output longint accepted);
    longint start = cycle;
    evt_valid = 1;
    evt_port = 6'(port);
    evt_up = up;
    while (evt_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        fail($sformatf("event of port %0d not taken", port));
        break;
      end
    end
    accepted = cycle;
    @(negedge clk);
    evt_valid = 0;
  endtask

  // Up and down in two consecutive cycles
  task automatic flap(int port, output longint accepted);
    int taken = events_taken;
    evt_valid = 1;
    evt_port = 6'(port);
    evt_up = 1;
    @(negedge clk);
    evt_up = 0;
    accepted = cycle;
    @(negedge clk);
    evt_valid = 0;
    if (events_taken - taken != 2)
      fail($sformatf("flap of port %0d: %0d of 2 events taken in consecutive cycles", port, events_taken - taken));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // PROBES
  // One lane looks up the probed groups in turn. Each result records, by the request cycle,
  // when a group was first seen on its backup and what it showed last.
  typedef struct {
    int group;
    longint at;
  } probe_t;

  localparam longint NOT_SEEN = -1;

  int probe_groups[$];
  int probe_lane;
  int probe_every;
  int probe_next;
  probe_t asked[2][$];
  longint first_backup[int];
  longint last_at[int];
  bit [1:0] last_op[int];
  bit last_backup[int];

  always @(negedge clk) begin : drive_probes
    int group;
    bit [31:0] shim;
    req0_valid = 0;
    req1_valid = 0;
    if (checking && rst_n === 1'b1 && probe_groups.size() > 0 && cycle % probe_every == probe_every - 1) begin
      group = probe_groups[probe_next % probe_groups.size()];
      shim = {WINDOW_BASE + 20'(group), 12'h5A5};
      probe_next++;
      if (probe_lane == 0) begin
        req0_valid = 1;
        req0_shim = shim;
      end else begin
        req1_valid = 1;
        req1_shim = shim;
      end
      asked[probe_lane].push_back('{group, cycle});
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      probe_result(0, rsp0_valid, rsp0_op, rsp0_nhop);
      probe_result(1, rsp1_valid, rsp1_op, rsp1_nhop);
    end
  end

  function automatic void probe_result(int lane, logic valid, logic [1:0] op, logic [11:0] next_hop);
    probe_t request;
    if (valid !== 1'b1) return;
    if (asked[lane].size() == 0) begin
      fail($sformatf("lane %0d answered with no request open", lane));
      return;
    end
    request = asked[lane].pop_front();
    last_at[request.group] = request.at;
    last_op[request.group] = op;
    if (op === OP_DROP) return;
    if (op !== OP_SWAP || next_hop[9:0] !== 10'(request.group)) begin
      fail($sformatf("lane %0d: group %0d looked up as op %0d hop %h", lane, request.group, op, next_hop));
      return;
    end
    last_backup[request.group] = next_hop[11];
    if (next_hop[11] && first_backup[request.group] == NOT_SEEN) first_backup[request.group] = request.at;
  endfunction

  task automatic start_probes(int groups[$], int lane, int every);
    probe_groups = groups;
    probe_lane = lane;
    probe_every = every;
    foreach (groups[k]) begin
      first_backup[groups[k]] = NOT_SEEN;
      last_at[groups[k]] = NOT_SEEN;
    end
  endtask

  // Every probed group is looked up again after since, so the records cover that cycle
  task automatic probes_after(longint since);
    longint start = cycle;
    foreach (probe_groups[k]) begin
      while (last_at[probe_groups[k]] <= since) begin
        @(negedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("group %0d not looked up", probe_groups[k]));
          return;
        end
      end
    end
  endtask

  // Table writes wait while a lane reads their bank in every cycle, so setups stop the probes
  task automatic stop_probes();
    probe_groups.delete();
    repeat (12) @(negedge clk);
  endtask

  // The cycle by which every group was seen on backup, or NOT_SEEN
  function automatic longint all_on_backup(int groups[$]);
    longint latest = 0;
    foreach (groups[k]) begin
      if (first_backup[groups[k]] == NOT_SEEN) return NOT_SEEN;
      if (first_backup[groups[k]] > latest) latest = first_backup[groups[k]];
    end
    return latest;
  endfunction

  // Every group is looked up again after since, and shows the wanted selector or a drop
  task automatic expect_lookups(string name, int groups[$], bit want, bit drop);
    longint since = cycle;
    longint start = cycle;
    foreach (groups[k]) begin
      while (last_at[groups[k]] <= since) begin
        @(negedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("%s: group %0d not looked up", name, groups[k]));
          return;
        end
      end
      if (drop ? last_op[groups[k]] !== OP_DROP : last_op[groups[k]] !== OP_SWAP || last_backup[groups[k]] !== want)
        fail($sformatf("%s: group %0d looks up as op %0d selector %0d", name, groups[k], last_op[groups[k]],
                       last_backup[groups[k]]));
    end
  endtask

  // WALK ORDER UNDER A FLAPPING PORT
  // Port 0 fails again within each of its own walks. Port 40 must still be walked, after at
  // most one walk of port 0's list.
  task automatic test_flap_starve();
    int low_groups[$];
    int high_groups[$];
    int probes[$];
    longint low_down;
    longint high_down;
    longint walked;
    longint flapped;
    longint done;
    longint bound = 2 * (walk_cycles(60) + walk_cycles(10));
    longint high_started = NOT_SEEN;
    bit flaps_over = 0;
    bit [63:0] pending;
    int count;

    list_groups(100, 60, low_groups);
    list_groups(200, 10, high_groups);
    build_list(0, low_groups);
    build_list(40, high_groups);
    hold_reverts('{0, 40});
    probes = high_groups;
    probes.push_back(low_groups[$]);
    start_probes(probes, 1, 1);
    repeat (50) @(negedge clk);

    port_event(0, 0, low_down);
    wait_until(low_down + 20);
    port_event(40, 0, high_down);
    fork
      begin
        for (int k = 1; k <= FLAPS; k++) begin
          wait_until(low_down + FLAP_PERIOD * k);
          flap(0, flapped);
        end
        flaps_over = 1;
      end
      begin
        while (!flaps_over) begin
          read_pending(pending);
          if (high_started == NOT_SEEN && pending[40] === 1'b0) high_started = cycle;
        end
      end
    join

    probes_after(cycle);
    walked = all_on_backup(high_groups);
    read_pending(pending);
    read_walk_count(count);
    if (walked == NOT_SEEN)
      fail($sformatf({"port 40 not walked %0d cycles after its down event, through %0d flaps of port 0 ",
                      "(bound %0d); PENDING %h, WALK_COUNT %0d"}, cycle - high_down, FLAPS, bound, pending, count));
    else if (walked - high_down > bound)
      fail($sformatf("port 40 walked %0d cycles after its down event, bound %0d", walked - high_down, bound));
    else
      $display("port 40 walked %0d cycles after its down event, bound %0d", walked - high_down, bound);
    if (high_started == NOT_SEEN)
      fail($sformatf("PENDING bit 40 still set %0d cycles after the down event", cycle - high_down));
    else if (high_started - high_down > bound)
      fail($sformatf("PENDING bit 40 cleared %0d cycles after the down event, bound %0d", high_started - high_down,
                     bound));
    if (first_backup[low_groups[$]] == NOT_SEEN || first_backup[low_groups[$]] - low_down > 2 * walk_cycles(60))
      fail($sformatf("port 0's first walk not over %0d cycles after its down event", 2 * walk_cycles(60)));

    wait_idle("after the flaps", bound, done);
    expect_selectors("port 0 list", low_groups, 1);
    expect_selectors("port 40 list", high_groups, 1);
  endtask

  // SECOND WALK OF A PORT BEFORE A PENDING ONE
  // Ports low and high fail together, and low fails again early in its own walk. High is walked
  // next, so PENDING must show low set and high clear before it shows the reverse.
  task automatic rewalk_round(int low, int high, int first_group, int delay);
    string name = $sformatf("ports %0d and %0d, flap %0d cycles into the walk", low, high, delay);
    int low_groups[$];
    int high_groups[$];
    int probes[$];
    longint low_down;
    longint high_down;
    longint flapped;
    longint low_walked;
    longint high_walked;
    longint done;
    longint start;
    bit [63:0] pending;
    bit high_first = 0;
    bit low_first = 0;
    int count_before;
    int count_after;

    stop_probes();
    list_groups(first_group, 200, low_groups);
    list_groups(first_group + 200, 10, high_groups);
    build_list(low, low_groups);
    build_list(high, high_groups);
    hold_reverts('{low, high});
    probes = high_groups;
    probes.push_back(low_groups[$]);
    start_probes(probes, 1, 1);
    read_walk_count(count_before);
    repeat (50) @(negedge clk);

    port_event(low, 0, low_down);
    port_event(high, 0, high_down);
    if (high_down != low_down + 1) fail($sformatf("%s: down events %0d cycles apart", name, high_down - low_down));
    repeat (2) @(negedge clk);
    start = cycle;
    do begin
      read_pending(pending);
      if (cycle - start > 500) begin
        fail($sformatf("%s: walk of port %0d not started, PENDING %h", name, low, pending));
        break;
      end
    end while (pending[low] !== 1'b0);
    wait_until(low_down + delay);
    flap(low, flapped);
    if (first_backup[low_groups[$]] != NOT_SEEN)
      fail($sformatf("%s: the flap came after port %0d's walk had ended", name, low));

    // Order of the next walk
    repeat (4) @(negedge clk);
    start = cycle;
    forever begin
      read_pending(pending);
      if (pending[low] === 1'b1 && pending[high] === 1'b0) high_first = 1;
      if (pending[low] === 1'b0 && pending[high] === 1'b1) low_first = 1;
      if (high_first || low_first || pending[low] === 1'b0 && pending[high] === 1'b0) break;
      if (cycle - start > 4 * walk_cycles(200)) begin
        fail($sformatf("%s: PENDING %h, %0d cycles after the flap", name, pending, cycle - flapped));
        break;
      end
    end
    if (low_first) fail($sformatf("%s: port %0d walked again before port %0d, PENDING %h", name, low, high, pending));

    wait_idle(name, 4 * walk_cycles(210), done);
    probes_after(done);
    low_walked = first_backup[low_groups[$]];
    high_walked = all_on_backup(high_groups);
    if (low_walked == NOT_SEEN || high_walked == NOT_SEEN)
      fail($sformatf("%s: lists not seen on backup (port %0d at %0d, port %0d at %0d)", name, low, low_walked, high,
                     high_walked));
    else if (high_walked - low_walked > 2 * walk_cycles(10))
      fail($sformatf("%s: port %0d walked %0d cycles after port %0d's first walk ended, bound %0d", name, high,
                     high_walked - low_walked, low, 2 * walk_cycles(10)));
    else
      $display("%s: port %0d walked %0d cycles after port %0d's first walk", name, high, high_walked - low_walked, low);
    read_walk_count(count_after);
    if (count_after != count_before + 3)
      fail($sformatf("%s: WALK_COUNT rose by %0d, expected 3", name, count_after - count_before));
    expect_selectors($sformatf("port %0d list", low), low_groups, 1);
    expect_selectors($sformatf("port %0d list", high), high_groups, 1);
  endtask

  task automatic test_rewalk_order();
    rewalk_round(3, 40, 100, 10);
    rewalk_round(4, 41, 310, 60);
    rewalk_round(5, 42, 520, 110);
    rewalk_round(2, 36, 730, 60);
  endtask

  // ORDER FROM EVERY ROW
  // Port x walks a long list while other ports go down, so that all of them are pending when
  // it ends. They must then be walked in round-robin order from x, which the head of each list
  // shows as it goes to backup, and each exactly once. x stands in column 0 of its row, and
  // over the four trials every port outside column 0 is pending behind an x of another row,
  // so a search that takes a port from the wrong row or column is seen.
  function automatic string port_list(int ports[$]);
    string text = "";
    foreach (ports[k]) text = {text, k ? ", " : "", $sformatf("%0d", ports[k])};
    return text;
  endfunction

  task automatic order_trial(int x, int ports[$], int first_group);
    string name = $sformatf("ports %s pending behind port %0d", port_list(ports), x);
    int long_groups[$];
    int heads[$];
    int above[$];
    int below[$];
    int want[$];
    int seen[$];
    longint accepted;
    longint done;
    int count_before;
    int count_after;

    stop_probes();
    list_groups(first_group, 120, long_groups);
    build_list(x, long_groups);
    foreach (ports[k]) begin
      int groups[$];
      list_groups(first_group + 120 + 6 * k, 6, groups);
      build_list(ports[k], groups);
      heads.push_back(groups[0]);
    end
    hold_reverts('{x});
    hold_reverts(ports);
    read_walk_count(count_before);
    start_probes(heads, 0, 1);
    port_event(x, 0, accepted);
    repeat (12) @(negedge clk);
    foreach (ports[k]) port_event(ports[k], 0, accepted);
    wait_idle(name, 2 * walk_cycles(120 + 6 * ports.size()), done);
    probes_after(done);

    // Lowest above x first, then round to the lowest below it
    foreach (ports[k]) begin
      if (ports[k] > x) above.push_back(ports[k]);
      else below.push_back(ports[k]);
    end
    above.sort();
    below.sort();
    want = {above, below};
    seen = ports;
    seen.sort() with (first_backup[heads[ports.find_first_index(port) with (port == item)[0]]]);
    foreach (ports[k]) begin
      if (first_backup[heads[k]] == NOT_SEEN) fail($sformatf("%s: port %0d not walked", name, ports[k]));
    end
    if (seen != want) fail($sformatf("%s: walked in the order %s, expected %s", name, port_list(seen), port_list(want)));
    else $display("%s: walked in the order %s", name, port_list(seen));
    read_walk_count(count_after);
    if (count_after != count_before + 1 + ports.size())
      fail($sformatf("%s: WALK_COUNT rose by %0d, expected %0d", name, count_after - count_before, 1 + ports.size()));

    port_event(x, 1, accepted);
    foreach (ports[k]) port_event(ports[k], 1, accepted);
    repeat (4) @(negedge clk);
  endtask

  // Trial t has x in row t and the ports of two other rows pending, columns 1 to 7
  task automatic test_order_sweep();
    int rows[4][2] = '{'{1, 2}, '{0, 3}, '{4, 5}, '{6, 7}};
    for (int trial = 0; trial < 4; trial++) begin
      int ports[$];
      foreach (rows[trial][k]) begin
        for (int column = 1; column < 8; column++) ports.push_back(8 * rows[trial][k] + column);
      end
      order_trial(8 * trial, ports, 100 + 204 * trial);
    end
  endtask

  // REVERTS
  localparam int REVERT_PORT = 8;
  localparam int REVERT_GROUPS = 300;
  localparam int REVERT_FIRST = 100;
  localparam int OTHER_PORT = 9;
  localparam int OTHER_GROUP = 500;
  localparam int PREEMPT_PORT = 20;
  localparam int PREEMPT_FIRST = 600;
  localparam int LINKED_GROUP = 450;  // joins the list under a preempted revert
  localparam int NEW_PRIMARY_GROUP = 460;
  localparam int OLD_PRIMARY_GROUP = 470;

  int revert_groups[$];
  longint revert_up;

  function automatic longint revert_bound();
    return TIMER_CYCLES + walk_cycles(REVERT_GROUPS);
  endfunction

  task automatic revert_setup();
    if (revision != 2) begin
      fail($sformatf("revert tests need the final revision, REVISION reads %0d", revision));
      finish_run();
    end
    list_groups(REVERT_FIRST, REVERT_GROUPS, revert_groups);
    build_list(REVERT_PORT, revert_groups);
    write_reg(REG_HOLDOFF_UNIT, 0);
    write_reg(REG_HOLDOFF + 16'(4 * REVERT_PORT), 0);
  endtask

  // Lane 0 looks up the list's head, middle and tail and the given groups every other cycle
  task automatic revert_probes(int groups[$]);
    groups.push_front(revert_groups[$]);
    groups.push_front(revert_groups[REVERT_GROUPS / 2]);
    groups.push_front(revert_groups[0]);
    start_probes(groups, 0, 2);
  endtask

  task automatic revert_down_walk();
    longint accepted;
    longint done;
    port_event(REVERT_PORT, 0, accepted);
    wait_idle("down walk", 2 * revert_bound(), done);
    expect_selectors("list after the down walk", revert_groups, 1);
  endtask

  task automatic revert_start();
    longint start;
    bit selector = 1;
    port_event(REVERT_PORT, 1, revert_up);
    start = cycle;
    while (selector !== 1'b0) begin
      read_selector(revert_groups[0], selector);
      if (cycle - start > TIMER_CYCLES + walk_cycles(30)) begin
        fail("revert did not reach the head of the list");
        break;
      end
    end
  endtask

  // The edit must come while the revert has groups left, or it tests nothing
  task automatic expect_revert_running(string name);
    bit selector;
    read_selector(revert_groups[$], selector);
    if (selector !== 1'b1) fail($sformatf("%s: the revert had ended before the edit", name));
  endtask

  task automatic revert_finish(string name, int count_before, int restarts);
    longint done;
    int count;
    wait_idle(name, 2 * revert_bound(), done);
    read_walk_count(count);
    if (count != count_before + 1 + restarts)
      fail($sformatf("%s: WALK_COUNT rose by %0d, expected %0d", name, count - count_before, 1 + restarts));
    expect_selectors($sformatf("%s, port %0d list", name, REVERT_PORT), revert_groups, 0);
  endtask

  // Group writes on another port's list go on while the revert runs, and must not restart it
  task automatic test_revert_unrelated();
    int count_before;
    int count;
    int writes = 0;
    longint next_write;
    longint done = NOT_SEEN;
    bit [31:0] status;

    revert_setup();
    build_list(OTHER_PORT, '{OTHER_GROUP});
    revert_probes('{OTHER_GROUP});
    revert_down_walk();
    read_walk_count(count_before);
    port_event(REVERT_PORT, 1, revert_up);
    next_write = revert_up + 300;
    forever begin
      if (cycle >= next_write) begin
        writes++;
        write_group(OTHER_GROUP, member(OTHER_GROUP, OTHER_PORT, 0, 1'b1, 1'b1, writes[0]));
        next_write += 600;
      end
      read_reg(REG_WALK_STATUS, status);
      if (status[0] === 1'b0) begin
        done = cycle;
        break;
      end
      if (cycle - revert_up > revert_bound()) break;
    end
    read_walk_count(count);
    if (done == NOT_SEEN) begin
      fail($sformatf({"revert of port %0d still busy %0d cycles after the up event, after %0d group writes on ",
                      "port %0d's list; WALK_COUNT counts %0d reverts"}, REVERT_PORT, cycle - revert_up, writes,
                     OTHER_PORT, count - count_before));
    end else begin
      $display("revert ended %0d cycles after the up event, bound %0d, %0d group writes on port %0d's list",
               done - revert_up, revert_bound(), writes, OTHER_PORT);
      if (writes == 0) fail("revert ended before the first group write");
      if (count != count_before + 1) fail($sformatf("WALK_COUNT counts %0d reverts, expected 1", count - count_before));
    end
    expect_selectors($sformatf("port %0d list", REVERT_PORT), revert_groups, 0);
    expect_selectors($sformatf("port %0d list", OTHER_PORT), '{OTHER_GROUP}, 0);
    expect_lookups("lookups after the revert", '{revert_groups[0], revert_groups[REVERT_GROUPS / 2], revert_groups[$]},
                   0, 0);
  endtask

  // A revert preempted by a down walk elsewhere, while its list gains a group behind its saved
  // place and loses one to an invalid entry. Only a walk from the head reaches the new group.
  task automatic test_revert_edit();
    int preempt_groups[$];
    int edited[$];
    int invalid_group;
    int count_before;
    int count;
    longint accepted;
    longint done;
    bit selector;

    revert_setup();
    invalid_group = revert_groups[2];
    list_groups(PREEMPT_FIRST, 200, preempt_groups);
    build_list(PREEMPT_PORT, preempt_groups);
    write_reg(label_addr(LINKED_GROUP), label_entry(1'b1, 20'(1000 + LINKED_GROUP), 1'b0, 10'(LINKED_GROUP)));
    revert_down_walk();

    // Off the list and on backup, ready to be linked in
    write_group(LINKED_GROUP, member(LINKED_GROUP, REVERT_PORT, revert_groups[1], 1'b0, 1'b1, 1'b0));
    wait_idle("linked group", 2 * revert_bound(), done);
    read_selector(LINKED_GROUP, selector);
    if (selector !== 1'b1) fail("group written while its port is down is not on backup");
    revert_probes('{LINKED_GROUP, invalid_group});
    read_walk_count(count_before);

    revert_start();
    port_event(PREEMPT_PORT, 0, accepted);
    write_group(revert_groups[0], member(revert_groups[0], REVERT_PORT, LINKED_GROUP, 1'b0, 1'b1, 1'b0));
    write_group(invalid_group, member(invalid_group, REVERT_PORT, revert_groups[3], 1'b0, 1'b0, 1'b0));
    expect_revert_running("edit under a preempted revert");
    read_selector(preempt_groups[$], selector);
    if (selector !== 1'b0) fail("the down walk that preempts the revert had ended before the edit");

    wait_idle("edit under a preempted revert", 2 * revert_bound(), done);
    edited = revert_groups;
    edited.push_back(LINKED_GROUP);
    expect_selectors("edited list", edited, 0);
    expect_selectors($sformatf("port %0d list", PREEMPT_PORT), preempt_groups, 1);
    read_walk_count(count);
    if (count != count_before + 3)
      fail($sformatf("WALK_COUNT rose by %0d, expected 3 (revert, down walk, restart)", count - count_before));
    expect_lookups("linked group", '{LINKED_GROUP, revert_groups[0], revert_groups[$]}, 0, 0);
    expect_lookups("invalid group", '{invalid_group}, 0, 1);
  endtask

  // An edit that can change the revert's list restarts it, and the restart counts as a revert
  task automatic test_revert_restart(string kind);
    int no_groups[$];
    int count_before;

    revert_setup();
    if (kind == "new_primary")
      write_group(NEW_PRIMARY_GROUP, member(NEW_PRIMARY_GROUP, SPARE_PORT - 1, 0, 1'b1, 1'b1, 1'b0));
    if (kind == "old_primary") begin
      build_list(OTHER_PORT, '{OLD_PRIMARY_GROUP});
      write_group(OLD_PRIMARY_GROUP, member(OLD_PRIMARY_GROUP, REVERT_PORT, 0, 1'b1, 1'b1, 1'b0));
    end
    revert_probes(no_groups);
    revert_down_walk();
    read_walk_count(count_before);
    revert_start();
    wait_until(revert_up + 300);
    case (kind)
      "new_primary": write_group(NEW_PRIMARY_GROUP, member(NEW_PRIMARY_GROUP, REVERT_PORT, 0, 1'b1, 1'b1, 1'b0));
      "list_head": write_reg(REG_LIST_HEAD + 16'(4 * REVERT_PORT), 32'(revert_groups[0]));
      "old_primary": write_group(OLD_PRIMARY_GROUP, member(OLD_PRIMARY_GROUP, OTHER_PORT, 0, 1'b1, 1'b1, 1'b0));
      default: fail($sformatf("unknown restart %s", kind));
    endcase
    expect_revert_running(kind);
    revert_finish(kind, count_before, 1);
    if (kind == "new_primary") expect_selectors("group moved to the port", '{NEW_PRIMARY_GROUP}, 0);
    if (kind == "old_primary") expect_selectors("group moved off the port", '{OLD_PRIMARY_GROUP}, 0);
  endtask

  // REVERTS IN TURN
  // Port 0 fails again every round, before its own revert can end, and its revert is queued
  // again within each of its down walks. Port 40's revert must still get its turn.
  localparam int ROUND_CYCLES = 400;
  localparam int ROUNDS = 40;
  localparam int UP_DELAY = 100;  // port 0's up event after its down event

  task automatic expect_final_revision();
    if (revision != 2) begin
      fail($sformatf("revert tests need the final revision, REVISION reads %0d", revision));
      finish_run();
    end
  endtask

  task automatic count_backup(int groups[$], output int backup);
    bit [31:0] words[int];
    backup = 0;
    foreach (groups[k]) begin
      int word = groups[k] / 32;
      if (!words.exists(word)) read_reg(REG_SELECTOR + 16'(4 * word), words[word]);
      if (words[word][groups[k] % 32] !== 1'b0) backup++;
    end
  endtask

  // The first revert chosen is port 0's, the lowest after reset, and port 0's next down event
  // cancels it. The choice after the second down walk is port 40's, and at most the third
  // down walk preempts it, so it ends by the bound below.
  task automatic test_revert_round_robin();
    int low_groups[$];
    int high_groups[$];
    int low_downs = 1;
    int downs_before = 0;  // port 0's down events before port 40's revert ended
    int backup;
    int count_before;
    int count;
    longint low_down;
    longint high_up = NOT_SEEN;
    longint accepted;
    longint done;
    longint bound;
    longint reverted = NOT_SEEN;
    bit rounds_over = 0;
    bit late = 0;

    expect_final_revision();
    list_groups(100, 100, low_groups);
    list_groups(200, 30, high_groups);
    build_list(0, low_groups);
    build_list(40, high_groups);
    write_reg(REG_HOLDOFF_UNIT, 0);
    write_reg(REG_HOLDOFF, 0);
    write_reg(REG_HOLDOFF + 16'(4 * 40), 0);

    port_event(40, 0, accepted);
    wait_idle("port 40 down walk", 2 * walk_cycles(30), done);
    expect_selectors("port 40 list after its down walk", high_groups, 1);
    start_probes('{high_groups[$]}, 0, 2);
    read_walk_count(count_before);
    repeat (20) @(negedge clk);

    port_event(0, 0, low_down);
    bound = low_down + 2 * ROUND_CYCLES + walk_cycles(100) + walk_cycles(30);
    fork
      begin
        wait_until(low_down + 10);
        port_event(40, 1, high_up);
        for (int round = 0; round < ROUNDS; round++) begin
          if (round > 0) begin
            wait_until(low_down + ROUND_CYCLES * round);
            port_event(0, 0, accepted);
            low_downs++;
          end
          wait_until(low_down + ROUND_CYCLES * round + UP_DELAY);
          port_event(0, 1, accepted);
        end
        rounds_over = 1;
      end
      begin
        while (reverted == NOT_SEEN && !rounds_over) begin
          count_backup(high_groups, backup);
          if (backup == 0) begin
            reverted = cycle;
            downs_before = low_downs;
          end else if (!late && cycle > bound) begin
            late = 1;
            fail($sformatf({"revert of port 40 not done %0d cycles after its up event, bound %0d: %0d of %0d ",
                            "groups on backup, through %0d down events of port 0"}, cycle - high_up,
                           bound - high_up, backup, high_groups.size(), low_downs));
          end
        end
        if (reverted != NOT_SEEN) expect_lookups("port 40 tail after its revert", '{high_groups[$]}, 0, 0);
      end
    join

    // Port 0 stays up
    wait_idle("after the rounds", 2 * (TIMER_CYCLES + walk_cycles(100) + walk_cycles(30)), done);
    if (reverted != NOT_SEEN) begin
      $display("port 40's revert done %0d cycles after its up event, bound %0d, %0d down events of port 0",
               reverted - high_up, bound - high_up, downs_before);
    end else begin
      count_backup(high_groups, backup);
      if (backup == 0)
        $display("port 40's revert done only after port 0 stayed up, %0d cycles after its up event", cycle - high_up);
    end
    expect_selectors("port 0 list after the rounds", low_groups, 0);
    expect_selectors("port 40 list after the rounds", high_groups, 0);
    expect_lookups("port 40 tail after the rounds", '{high_groups[$]}, 0, 0);

    // Each round counts port 0's down walk and one revert: port 0's in the first, port 40's in
    // the second and port 0's in each later one. Port 0's revert of the second round is due as
    // port 40's ends, close to port 0's next down event, so whether it counts is free.
    read_walk_count(count);
    if (count - count_before < 2 * ROUNDS || count - count_before > 2 * ROUNDS + 1)
      fail($sformatf("WALK_COUNT rose by %0d over %0d rounds, expected %0d or %0d", count - count_before, ROUNDS,
                     2 * ROUNDS, 2 * ROUNDS + 1));
    else
      $display("WALK_COUNT rose by %0d over %0d rounds", count - count_before, ROUNDS);
  endtask

  // RELINK UNDER A REVERT
  // Group D is written for port 11 under its hold-off, off the list, and so goes to backup.
  // The revert then passes the list's second group X, whose primary is another port, and X
  // is relinked to D. Only a walk of the edited list from its head returns D to primary.
  localparam int RELINK_PORT = 11;
  localparam int RELINK_FIRST = 300;
  localparam int RELINK_GROUPS = 100;
  localparam int RELINK_HOLDOFF = 4;
  localparam int X_PORT = 12;  // primary port of X
  localparam int D_GROUP = 450;

  task automatic test_revert_relink();
    int groups[$];
    int on_port[$];
    int x;
    int backup;
    int count_before;
    int count;
    longint accepted;
    longint up;
    longint done;
    bit selector;
    bit [63:0] pending;

    expect_final_revision();
    list_groups(RELINK_FIRST, RELINK_GROUPS, groups);
    build_list(RELINK_PORT, groups);
    x = groups[1];
    write_group(x, member(x, X_PORT, groups[2], 1'b0, 1'b1, 1'b0));
    write_reg(label_addr(D_GROUP), label_entry(1'b1, 20'(1000 + D_GROUP), 1'b0, 10'(D_GROUP)));
    write_reg(REG_HOLDOFF_UNIT, 0);
    write_reg(REG_HOLDOFF + 16'(4 * RELINK_PORT), RELINK_HOLDOFF);
    on_port = groups;
    on_port.delete(1);

    port_event(RELINK_PORT, 0, accepted);
    wait_idle("port 11 down walk", 2 * walk_cycles(RELINK_GROUPS), done);
    expect_selectors("port 11 list after its down walk", on_port, 1);
    expect_selectors("group X after the down walk", '{x}, 0);
    read_walk_count(count_before);

    // Group D under the hold-off
    port_event(RELINK_PORT, 1, up);
    wait_until(up + 50);
    write_group(D_GROUP, member(D_GROUP, RELINK_PORT, groups[2], 1'b0, 1'b1, 1'b0));
    if (cycle - up >= 64 * RELINK_HOLDOFF)
      fail($sformatf("group D written %0d cycles after the up event, past the hold-off", cycle - up));
    read_selector(D_GROUP, selector);
    if (selector !== 1'b1) fail("group D written under port 11's hold-off is not on backup");
    read_pending(pending);
    if (pending[RELINK_PORT] !== 1'b0) fail($sformatf("group D written under the hold-off set PENDING %h", pending));

    // Relink once the revert is past X
    do begin
      read_selector(groups[8], selector);
      if (cycle - up > 64 * (RELINK_HOLDOFF + 1) + TIMER_CYCLES + walk_cycles(RELINK_GROUPS)) begin
        fail("revert of port 11 did not reach the ninth group");
        break;
      end
    end while (selector !== 1'b0);
    write_group(x, member(x, X_PORT, D_GROUP, 1'b0, 1'b1, 1'b0));
    count_backup(on_port, backup);
    read_selector(groups[$], selector);
    if (selector !== 1'b1) fail("the revert of port 11 had ended before the relink");
    else $display("X relinked %0d cycles after the up event, %0d of %0d groups still on backup", cycle - up, backup,
                  on_port.size());

    wait_idle("relink under the revert", 2 * revert_bound(), done);
    read_selector(D_GROUP, selector);
    if (selector !== 1'b0)
      fail($sformatf("group D still on backup %0d cycles after port 11's up event, the revert over and D on the list",
                     cycle - up));
    on_port.push_back(D_GROUP);
    expect_selectors("port 11 list after the revert", on_port, 0);
    expect_selectors("group X after the revert", '{x}, 0);
    read_walk_count(count);
    if (count != count_before + 2)
      fail($sformatf("WALK_COUNT rose by %0d, expected 2 (revert, restart)", count - count_before));
    start_probes('{D_GROUP, groups[0], groups[$]}, 0, 2);
    expect_lookups("lookups after the revert", '{D_GROUP, groups[0], groups[$]}, 0, 0);
  endtask

  // EDITS UNDER A REVERT
  // Lane 0 looks up port 8's last group every other cycle while, from 300 cycles after its up
  // event and then every 600 cycles, either group A of port 9 is relinked between B and C,
  // which changes port 9's list, or the primary next hop of port 8's first group is
  // rewritten with its link, last flag and ports unchanged. Each edit restarts the revert,
  // which must still bring the whole list back within one pass while the edits go on, and
  // end once they stop.
  localparam int EDIT_FIRST = 300;       // cycles from the up event to the first edit
  localparam int EDIT_PERIOD = 600;
  localparam int EDIT_CYCLES = 20000;    // edits go on for this long after the up event

  task automatic test_revert_edits(string kind);
    int other_groups[$];
    int first;
    int writes = 0;
    int count_before;
    int count;
    longint next_write;
    longint reverted = NOT_SEEN;
    longint done;
    bit selector;

    revert_setup();
    list_groups(OTHER_GROUP, 4, other_groups);
    build_list(OTHER_PORT, other_groups);
    first = revert_groups[0];
    start_probes('{revert_groups[$]}, 0, 2);
    revert_down_walk();
    read_walk_count(count_before);
    port_event(REVERT_PORT, 1, revert_up);
    next_write = revert_up + EDIT_FIRST;
    while (cycle - revert_up < EDIT_CYCLES) begin
      if (cycle >= next_write) begin
        writes++;
        case (kind)
          "relink":
            write_group(other_groups[0], member(other_groups[0], OTHER_PORT, other_groups[writes[0] ? 2 : 1], 1'b0,
                                                1'b1, 1'b0));
          "own": write_group(first, group_entry(hop(first, 0, writes[0]), hop(first, 1, 1'b0), 6'(REVERT_PORT),
                                                6'(SPARE_PORT), 10'(revert_groups[1]), 1'b0, 1'b1, 9'd0));
          default: fail($sformatf("unknown edit %s", kind));
        endcase
        next_write += EDIT_PERIOD;
      end else if (reverted == NOT_SEEN) begin
        read_selector(revert_groups[$], selector);
        if (selector === 1'b0) begin
          reverted = cycle;
          if (writes == 0) fail($sformatf("%s: the revert ended before the first edit", kind));
          expect_selectors($sformatf("%s: port %0d list once its last group is back", kind, REVERT_PORT),
                           revert_groups, 0);
        end
      end else begin
        @(negedge clk);
      end
    end
    read_walk_count(count);
    if (reverted == NOT_SEEN)
      fail($sformatf({"%s: port %0d's last group still on backup %0d cycles after the up event, after %0d edits; ",
                      "WALK_COUNT counts %0d reverts"}, kind, REVERT_PORT, cycle - revert_up, writes,
                     count - count_before));
    else if (reverted - revert_up > revert_bound())
      fail($sformatf("%s: port %0d's last group back on primary %0d cycles after the up event, bound %0d", kind,
                     REVERT_PORT, reverted - revert_up, revert_bound()));
    else
      $display("%s: port %0d's last group back on primary %0d cycles after the up event, bound %0d, %0d edits",
               kind, REVERT_PORT, reverted - revert_up, revert_bound(), writes);

    // Each edit queues at most one more pass
    wait_idle($sformatf("%s: after the edits", kind), 2 * revert_bound(), done);
    read_walk_count(count);
    if (count - count_before < 1 || count - count_before > 1 + writes)
      fail($sformatf("%s: WALK_COUNT rose by %0d over %0d edits, expected 1 to %0d", kind, count - count_before,
                     writes, 1 + writes));
    else
      $display("%s: WALK_COUNT rose by %0d over %0d edits", kind, count - count_before, writes);
    expect_selectors($sformatf("%s: port %0d list after the edits", kind, REVERT_PORT), revert_groups, 0);
    expect_selectors($sformatf("%s: port %0d list after the edits", kind, OTHER_PORT), other_groups, 0);
    expect_lookups($sformatf("%s: port %0d's last group after the edits", kind, REVERT_PORT), '{revert_groups[$]},
                   0, 0);
  endtask

  // RUNS
  initial begin
    bit [31:0] value;

    if (!$value$plusargs("test=%s", test_name)) test_name = "flap_starve";
    errors = 0;
    checking = 0;
    cycle = 0;
    events_taken = 0;
    probe_next = 0;
    probe_lane = 0;
    probe_every = 1;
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
    read_reg(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    read_reg(REG_REVISION, value);
    revision = int'(value);
    $display("design revision %0d", revision);
    read_reg(REG_NUM_GROUPS, value);
    if (value < 800) fail($sformatf("NUM_GROUPS reads %0d, the lists need 800", value));
    write_reg(REG_WIN_BASE, {12'd0, WINDOW_BASE});
    write_reg(REG_WIN_SIZE, 32'd1024);
    clear_groups(int'(value));

    case (test_name)
      "flap_starve": test_flap_starve();
      "rewalk_order": test_rewalk_order();
      "order_sweep": test_order_sweep();
      "revert_unrelated": test_revert_unrelated();
      "revert_edit": test_revert_edit();
      "revert_new_primary": test_revert_restart("new_primary");
      "revert_list_head": test_revert_restart("list_head");
      "revert_old_primary": test_revert_restart("old_primary");
      "revert_round_robin": test_revert_round_robin();
      "revert_relink": test_revert_relink();
      "revert_edits_relink": test_revert_edits("relink");
      "revert_edits_own": test_revert_edits("own");
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run of %0d cycles", cycle);
    finish_run();
  end

endmodule

`timescale 1ns/1ps

module lfib_tb;
  import lfib_model_pkg::*;
  import lfib_tb_pkg::*;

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

  // LANE VIEW OF THE PORTS
  logic lane_valid[2];
  logic [31:0] lane_shim[2];
  logic [63:0] lane_ctx[2];
  logic rsp_valid[2];
  logic [1:0] rsp_op[2];
  logic [19:0] rsp_label[2];
  logic [11:0] rsp_nhop[2];
  logic [63:0] rsp_ctx[2];

  assign req0_valid = lane_valid[0];
  assign req0_shim = lane_shim[0];
  assign req0_ctx = lane_ctx[0];
  assign req1_valid = lane_valid[1];
  assign req1_shim = lane_shim[1];
  assign req1_ctx = lane_ctx[1];
  assign rsp_valid[0] = rsp0_valid;
  assign rsp_op[0] = rsp0_op;
  assign rsp_label[0] = rsp0_label;
  assign rsp_nhop[0] = rsp0_nhop;
  assign rsp_ctx[0] = rsp0_ctx;
  assign rsp_valid[1] = rsp1_valid;
  assign rsp_op[1] = rsp1_op;
  assign rsp_label[1] = rsp1_label;
  assign rsp_nhop[1] = rsp1_nhop;
  assign rsp_ctx[1] = rsp1_ctx;

  // RUN STATE
  typedef enum int {LANE_IDLE, LANE_RANDOM, LANE_HOT} lane_mode_t;

  typedef struct {
    longint cycle;
    bit [31:0] shim;
    bit [63:0] ctx;
    int want_op;
  } sent_t;

  lfib_model model;
  lfib_bench bench;
  string test_name;
  longint cycle;
  longint cycle_limit;

  lane_mode_t lane_mode[2];
  bit [19:0] hot_label[2];
  bit [19:0] pool[$];
  int same_percent;
  int density;
  int drive_want[2];
  bit [19:0] lane0_label;

  sent_t sent0[$];
  sent_t sent1[$];
  bit reset_acted;
  bit [7:0] rst_history;  // bit 0 is rst_n as sampled at the last rising edge
  bit axi_rst_sampled;
  int max_latency;
  longint count_from;
  longint count_to;
  longint counted;
  longint release_cycle;
  bit release_answered;
  logic [1023:0] hv_history[4];

  int bready_percent;
  int rready_percent;
  bit prev_bvalid;
  bit prev_bready;
  bit [1:0] prev_bresp;
  bit prev_rvalid;
  bit prev_rready;
  bit [33:0] prev_r;
  longint last_ar_cycle;
  int events_taken;
  longint event_cycle;
  longint reset_start;  // first cycle with rst_n at 0
  longint reset_end;    // first cycle with rst_n back at 1

  // Walk read timing
  localparam int READ_GAP_LIMIT = 4;
  int timing_plan[longint];     // position in timing_groups of lane 0's lookup in that cycle
  int timing_groups[$];
  bit [19:0] timing_labels[$];
  bit timing_value;             // selector value that the walk sets
  longint change_first[$];      // bounds of the first request cycle that sees that value
  longint change_last[$];
  int read_gap_max;

  // REPORTING
  function automatic void fail(string message);
    bench.fail(message);
  endfunction

  task automatic settle();
    bench.settle();
  endtask

  task automatic group_done(string name);
    settle();
    bench.group_done(name);
  endtask

  task automatic finish_run();
    $display("FIGURE latency_cycles %0d", max_latency);
    if (bench.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", bench.errors, bench.first_error);
      $fatal(1, "bench failed");
    end
  endtask

  // CLOCKS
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

  // Inputs as the design samples them at this edge belong to the cycle that ends here
  always @(posedge clk) begin
    rst_history = {rst_history[6:0], rst_n === 1'b1};
    if (reset_acted && evt_ready !== (rst_history[0] && rst_history[1]))
      fail($sformatf("evt_ready is %b with rst_n %b in this cycle and %b in the one before",
                     evt_ready, rst_history[0], rst_history[1]));
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      events_taken++;
      event_cycle = cycle;
    end
    if (cycle % 2 == 0) axi_rst_sampled = (axi_rst_n === 1'b1);
    if (rst_n !== 1'b1) begin
      reset_acted = 1;
      sent0.delete();
      sent1.delete();
    end else begin
      if (lane_valid[0]) sent0.push_back('{cycle, lane_shim[0], lane_ctx[0], drive_want[0]});
      if (lane_valid[1]) sent1.push_back('{cycle, lane_shim[1], lane_ctx[1], drive_want[1]});
      if (!rst_history[1] && rst_history[0]) release_cycle = cycle;
    end
    cycle++;
    bench.cycle = cycle;
  end

  // RESULT CHECKS
  bit got[2];
  bit got_asymmetric[2];
  sent_t got_request[2];

  function automatic void check_lane(int lane);
    sent_t head;
    string expected;
    bit have = (lane == 0) ? sent0.size() > 0 : sent1.size() > 0;
    got[lane] = 0;
    if (have) head = (lane == 0) ? sent0[0] : sent1[0];
    if (have && head.cycle + 9 < cycle) begin
      fail($sformatf("lane %0d: no result for the request of cycle %0d", lane, head.cycle));
      if (lane == 0) void'(sent0.pop_front());
      else void'(sent1.pop_front());
      return;
    end
    if (rsp_valid[lane] === 1'b0) begin
      if (rsp_op[lane] !== 0 || rsp_label[lane] !== 0 || rsp_nhop[lane] !== 0 || rsp_ctx[lane] !== 0)
        fail($sformatf("lane %0d: result fields not 0 while rsp_valid is 0", lane));
      return;
    end
    if (rsp_valid[lane] !== 1'b1) begin
      fail($sformatf("lane %0d: rsp_valid unknown", lane));
      return;
    end
    if (!have) begin
      fail($sformatf("lane %0d: result with no request outstanding", lane));
      return;
    end
    if (lane == 0) void'(sent0.pop_front());
    else void'(sent1.pop_front());
    got[lane] = 1;
    got_request[lane] = head;
    if (cycle - head.cycle > max_latency) max_latency = int'(cycle - head.cycle);
    if (cycle - head.cycle != 8)
      fail($sformatf("lane %0d: result after %0d cycles", lane, cycle - head.cycle));
    if (head.cycle >= count_from && head.cycle < count_to) counted++;
    if (head.cycle == release_cycle) release_answered = 1;
    if (rsp_ctx[lane] !== head.ctx)
      fail($sformatf("lane %0d: context %h for the request of cycle %0d, sent %h",
                     lane, rsp_ctx[lane], head.cycle, head.ctx));
    if ($isunknown({rsp_op[lane], rsp_label[lane], rsp_nhop[lane]})) begin
      fail($sformatf("lane %0d: unknown result fields", lane));
      return;
    end
    if (lane == 0 && timing_plan.exists(head.cycle)) note_change(head.cycle, rsp_nhop[0]);
    if (head.want_op >= 0 && rsp_op[lane] != 2'(head.want_op))
      fail($sformatf("lane %0d: label %0d gave op %0d, the test expects %0d",
                     lane, head.shim[31:12], rsp_op[lane], head.want_op));
    if (!model.check_lookup(lane, head.shim, head.cycle, rsp_op[lane], rsp_label[lane], rsp_nhop[lane], expected))
      fail($sformatf("lane %0d: label %0d (cycle %0d) gave %s, expected %s", lane, head.shim[31:12],
                     head.cycle, lfib_model::show(rsp_op[lane], rsp_label[lane], rsp_nhop[lane]), expected));
    got_asymmetric[lane] = model.copy_asymmetric;
  endfunction

  function automatic void check_pair();
    if (!got[0] || !got[1] || got_asymmetric[0] || got_asymmetric[1]) return;
    if (got_request[0].cycle != got_request[1].cycle) return;
    if (got_request[0].shim[31:12] != got_request[1].shim[31:12]) return;
    if (rsp0_op !== rsp1_op || rsp0_label !== rsp1_label || rsp0_nhop !== rsp1_nhop)
      fail($sformatf("lanes differ on label %0d in one cycle: %s and %s", got_request[0].shim[31:12],
                     lfib_model::show(rsp0_op, rsp0_label, rsp0_nhop),
                     lfib_model::show(rsp1_op, rsp1_label, rsp1_nhop)));
  endfunction

  // CONTROL OUTPUT CHECKS
  function automatic void check_control();
    bit core_in_reset;

    // AXI outputs only change on axi_clk edges, so they are read in the second half of each axi_clk cycle
    if (cycle % 2 != 0) return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown AXI handshake output");
    core_in_reset = rst_history[2:0] == 3'b000;
    if ((core_in_reset || !axi_rst_sampled) && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready output high during a reset");
    if (!axi_rst_sampled && (s_axi_bvalid || s_axi_rvalid))
      fail("AXI response valid during axi_rst_n");
    if (axi_rst_sampled && prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
      fail("B response withdrawn or changed before it was taken");
    if (axi_rst_sampled && prev_rvalid && !prev_rready && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== prev_r))
      fail("R response withdrawn or changed before it was taken");
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_r = {s_axi_rresp, s_axi_rdata};
  endfunction

  // STIMULUS
  function automatic bit [19:0] pick_label(int lane);
    if (lane == 1 && $urandom_range(99) < same_percent) return lane0_label;
    if (pool.size() == 0) return 20'd0;
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      bit valid = 0;
      bit [19:0] label = 0;
      request_t r;
      drive_want[lane] = -1;
      if (lane == 0 && timing_plan.exists(cycle)) begin
        valid = 1;
        label = timing_labels[timing_plan[cycle]];
      end else if (lane == 0 ? bench.directed0.size() > 0 : bench.directed1.size() > 0) begin
        r = (lane == 0) ? bench.directed0.pop_front() : bench.directed1.pop_front();
        valid = r.valid;
        label = r.shim[31:12];
        drive_want[lane] = r.want_op;
      end else begin
        case (lane_mode[lane])
          LANE_RANDOM: begin
            valid = $urandom_range(99) < density;
            label = pick_label(lane);
          end
          LANE_HOT: begin
            valid = 1;
            label = hot_label[lane];
          end
          default: ;
        endcase
      end
      if (lane == 0) lane0_label = label;
      lane_valid[lane] = valid;
      lane_shim[lane] = valid ? {label, 12'($urandom)} : 32'd0;
      lane_ctx[lane] = valid ? {$urandom, $urandom} : 64'd0;
    end
  endfunction

  function automatic void drive_hv();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++) value[32 * i +: 32] = $urandom;
    hv_history[cycle % 4] = value;
    hv_in = value;
  endfunction

  always @(negedge clk) begin
    -> bench.clock_fall;
    if (reset_acted) begin
      check_lane(1);
      check_lane(0);
      check_pair();
      check_control();
    end
    if (cycle >= 4 && hv_out !== hv_history[(cycle - 2) % 4])
      fail("hv_out is not hv_in of two cycles before");
    drive_hv();
    drive_lanes();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (bench.errors >= 25) finish_run();
  end

  // AXI MASTER
  task automatic axi_tick();
    do @(negedge clk); while (cycle % 2 == 0);
  endtask

  task automatic send_aw(bit [15:0] address, int delay, output bit ok);
    longint start;
    ok = 0;
    repeat (delay) axi_tick();
    if (axi_rst_n !== 1'b1) return;
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom);
    s_axi_awvalid = 1;
    start = cycle;
    while (s_axi_awready !== 1'b1) begin
      axi_tick();
      if (axi_rst_n !== 1'b1 || cycle - start > ANSWER_LIMIT) begin
        s_axi_awvalid = 0;
        if (axi_rst_n === 1'b1) fail($sformatf("awready never came for %h", address));
        return;
      end
    end
    axi_tick();
    s_axi_awvalid = 0;
    ok = axi_rst_n === 1'b1;
  endtask

  task automatic send_w(bit [31:0] data, bit [3:0] strobe, int delay, output bit ok);
    longint start;
    ok = 0;
    repeat (delay) axi_tick();
    if (axi_rst_n !== 1'b1) return;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    start = cycle;
    while (s_axi_wready !== 1'b1) begin
      axi_tick();
      if (axi_rst_n !== 1'b1 || cycle - start > ANSWER_LIMIT) begin
        s_axi_wvalid = 0;
        if (axi_rst_n === 1'b1) fail("wready never came");
        return;
      end
    end
    axi_tick();
    s_axi_wvalid = 0;
    ok = axi_rst_n === 1'b1;
  endtask

  // Write address and data channels
  initial begin
    forever begin
      command_t command;
      bit aw_ok;
      bit w_ok;
      if (bench == null || !bench.next_command(1, command)) begin
        axi_tick();
        continue;
      end
      fork
        send_aw(command.address, command.first_delay, aw_ok);
        send_w(command.data, command.strobe, command.second_delay, w_ok);
      join
      if (aw_ok && w_ok) begin
        bench.taken_at[command.id] = cycle;
        bench.awaiting_b.push_back(command.id);
      end else begin
        bench.answer(command.id, RESP_DROPPED, 0);
      end
    end
  end

  // Read address channel
  initial begin
    forever begin
      command_t command;
      longint start;
      if (bench == null || axi_rst_n !== 1'b1 || !bench.next_command(0, command)) begin
        axi_tick();
        continue;
      end
      repeat (command.first_delay) axi_tick();
      s_axi_araddr = command.address;
      s_axi_arprot = 3'($urandom);
      s_axi_arvalid = 1;
      start = cycle;
      while (s_axi_arready !== 1'b1 && axi_rst_n === 1'b1 && cycle - start <= ANSWER_LIMIT) axi_tick();
      if (s_axi_arready === 1'b1 && axi_rst_n === 1'b1) begin
        axi_tick();
        last_ar_cycle = cycle;
        bench.taken_at[command.id] = cycle;
        s_axi_arvalid = 0;
        if (axi_rst_n === 1'b1) bench.awaiting_r.push_back(command.id);
        else bench.answer(command.id, RESP_DROPPED, 0);
      end else begin
        s_axi_arvalid = 0;
        if (axi_rst_n === 1'b1) fail($sformatf("arready never came for %h", command.address));
        bench.answer(command.id, RESP_DROPPED, 0);
      end
    end
  end

  // Response channels. The ready is chosen for each axi_clk cycle, and a handshake is
  // logged when the slave's valid is seen with it.
  always @(negedge clk) begin
    if (cycle % 2 == 1 && bench != null) begin
      if (axi_rst_n !== 1'b1) begin
        s_axi_bready = 0;
        s_axi_rready = 0;
        bench.drop_all();
      end else begin
        s_axi_bready = $urandom_range(99) < bready_percent;
        s_axi_rready = $urandom_range(99) < rready_percent;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          if (bench.awaiting_b.size() == 0) fail("B response that no write asked for");
          else bench.answer(bench.awaiting_b.pop_front(), s_axi_bresp, 0);
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          if (bench.awaiting_r.size() == 0) fail("R response that no read asked for");
          else bench.answer(bench.awaiting_r.pop_front(), s_axi_rresp, s_axi_rdata);
        end
        bench.expire();
      end
    end
  end

  // REGISTER ACCESS
  task automatic await(int id);
    bench.await(id);
  endtask

  task automatic write_raw(bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                           output bit [1:0] response, output longint done);
    bench.write_raw(address, data, strobe, response, done);
  endtask

  task automatic write_strobe(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    bench.write_checked(address, data, strobe);
  endtask

  task automatic write_reg(bit [15:0] address, bit [31:0] data);
    bench.write_checked(address, data, 4'hF);
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    bench.read(address, data, response);
  endtask

  function automatic void check_reg(bit [15:0] address);
    bench.check_read(address);
  endfunction

  function automatic void expect_reg(bit [15:0] address, bit [31:0] want);
    bench.expect_read(address, want);
  endfunction

  function automatic void post_write(bit [15:0] address, bit [31:0] data);
    bench.post(address, data);
  endfunction

  task automatic flush_posted();
    while (bench.posted.size() > 0) begin
      await(bench.posted[0]);
      bench.post_finish();
    end
    model.drop_old_windows(cycle + 64);
  endtask

  function automatic void post_group(int group, bit [56:0] entry);
    bench.post(group_addr(group, 0), entry[31:0]);
    bench.post(group_addr(group, 1), {7'd0, entry[56:32]});
  endfunction

  task automatic write_group(int group, bit [56:0] entry);
    write_reg(group_addr(group, 0), entry[31:0]);
    write_reg(group_addr(group, 1), {7'd0, entry[56:32]});
  endtask

  // The two next hops differ, so that a lookup shows which one the selector picks
  function automatic bit [56:0] random_group(int port, int link, bit last);
    bit [5:0] backup_port = 6'($urandom_range(63));
    bit [11:0] primary_hop;
    bit [11:0] backup_hop;
    if (backup_port == port) backup_port = ~backup_port;
    primary_hop = 12'($urandom);
    backup_hop = 12'($urandom);
    if (backup_hop == primary_hop) backup_hop = ~primary_hop;
    return group_entry(primary_hop, backup_hop, 6'(port), backup_port, 10'(link), last, 1'b1, 9'($urandom));
  endfunction

  function automatic bit [31:0] random_label(int first_group, int last_group, int invalid_percent);
    bit [19:0] out_label = ($urandom_range(9) == 0) ? 20'd3 : 20'($urandom_range(16, 20'hFFFFF));
    bit valid = $urandom_range(99) >= invalid_percent;
    return label_entry(valid, out_label, 1'b0, 10'($urandom_range(first_group, last_group)));
  endfunction

  function automatic void build_list(int port, int groups[$]);
    for (int i = 0; i < groups.size(); i++) begin
      bit last = (i == groups.size() - 1);
      post_group(groups[i], random_group(port, last ? 0 : groups[i + 1], last));
    end
    bench.post(REG_LIST_HEAD + 16'(4 * port), groups.size() > 0 ? 32'(groups[0]) : LIST_EMPTY);
  endfunction

  // LOOKUP HELPERS
  task automatic probe(bit [19:0] label, int want_op);
    settle();
    bench.probe(label, want_op);
  endtask

  task automatic lanes(lane_mode_t mode0, lane_mode_t mode1);
    settle();
    lane_mode[0] = mode0;
    lane_mode[1] = mode1;
  endtask

  task automatic drain();
    longint start = cycle;
    lane_mode[0] = LANE_IDLE;
    lane_mode[1] = LANE_IDLE;
    while (bench.directed0.size() > 0 || bench.directed1.size() > 0 || sent0.size() > 0 || sent1.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail("lanes did not drain");
        break;
      end
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic cycles(int count);
    bench.wait_cycles(count);
  endtask

  function automatic void pool_window(bit [19:0] base, int entries);
    pool.delete();
    for (int i = 0; i < entries; i++) pool.push_back(base + 20'(i));
  endfunction

  // Labels that always punt: reserved, below the window, beyond it
  function automatic void pool_punts(bit [19:0] base, int size, int count);
    for (int i = 0; i < count; i++) begin
      pool.push_back(20'($urandom_range(15)));
      if (base > 16) pool.push_back(20'($urandom_range(16, base - 1)));
      pool.push_back(base + 20'(size) + 20'($urandom_range(100)));
    end
  endfunction

  // EVENTS AND WALKS
  // Offered in the current cycle, so callers must be at a falling edge. The handshake
  // is taken as the design samples it at the next rising edge.
  task automatic offer_event(int port, bit up, output longint accepted);
    int taken = events_taken;
    longint start = cycle;
    evt_valid = 1;
    evt_port = 6'(port);
    evt_up = up;
    while (events_taken == taken) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        fail("evt_ready never came");
        break;
      end
    end
    evt_valid = 0;
    accepted = event_cycle;
    model.port_event(port, up, accepted);
  endtask

  task automatic send_event(int port, bit up, output longint accepted);
    settle();
    offer_event(port, up, accepted);
  endtask

  // Events in consecutive cycles
  task automatic event_burst(int ports[$], bit ups[$]);
    int taken;
    settle();
    taken = events_taken;
    for (int i = 0; i < ports.size(); i++) begin
      evt_valid = 1;
      evt_port = 6'(ports[i]);
      evt_up = ups[i];
      model.port_event(ports[i], ups[i], cycle);
      @(negedge clk);
    end
    evt_valid = 0;
    if (events_taken - taken != ports.size())
      fail($sformatf("%0d of %0d events in consecutive cycles taken", events_taken - taken, ports.size()));
  endtask

  function automatic void start_walks(longint from);
    model.problem = "";
    void'(model.run_walks(from));
    if (model.problem != "") fail(model.problem);
  endfunction

  // The walk end is taken at the R response of the first poll that reads busy as 0, so
  // it can be late by one read round trip plus the gap to the previous poll (together
  // under 30 cycles, about 0.03 cycles a group over a 1,024-group walk).
  task automatic wait_walks(int limit, output longint done);
    bit [31:0] status;
    bit [1:0] response;
    longint start = cycle;
    forever begin
      axi_read(REG_WALK_STATUS, status, response);
      if (response !== RESP_OKAY) fail("WALK_STATUS read failed");
      if (status[0] === 1'b0) break;
      if (cycle - start > limit) begin
        fail($sformatf("walks still busy after %0d cycles", limit));
        break;
      end
    end
    done = cycle;
    model.walks_done(done);
  endtask

  // WALK READ TIMING
  // A walker read does not show at the ports, but the selector it sets does. In a timed walk
  // every read sets one, a fixed time after the read, so the selector changes are spaced as
  // the reads. Lane 0 alone looks up the walk's groups, which leaves every bank free in the
  // lane-1 copy. Each answer bounds the first request cycle that sees a group's new value.
  function automatic void timing_start(int groups[$], bit [19:0] labels[$], bit value);
    timing_plan.delete();
    timing_groups = groups;
    timing_labels = labels;
    timing_value = value;
    change_first.delete();
    change_last.delete();
    foreach (groups[k]) begin
      change_first.push_back(0);
      change_last.push_back(NEVER);
    end
  endfunction

  function automatic void note_change(longint at, bit [11:0] hop);
    int k = timing_plan[at];
    bit [56:0] entry = model.group_table[timing_groups[k]].data;
    bit value;
    timing_plan.delete(at);
    if (hop == entry[11:0]) begin
      value = 0;
    end else if (hop == entry[23:12]) begin
      value = 1;
    end else begin
      fail($sformatf("timed lookup of group %0d gave next hop %0d", timing_groups[k], hop));
      return;
    end
    if (value == timing_value && at < change_last[k]) change_last[k] = at;
    if (value != timing_value && at >= change_first[k]) change_first[k] = at + 1;
  endfunction

  // The event is taken in the cycle it is offered, and the plan starts in the cycle after,
  // since lane 0 may already be driven for this one. With a span, lane 0 looks up the first
  // group in every cycle of it, which times the walk's start. Without, it looks up each
  // group in the cycle before, at and after the change that reads 3 cycles apart would give.
  task automatic timed_event(int port, bit up, int start, int span, output longint accepted);
    longint offered;
    settle();
    offered = cycle;
    if (span > 0) begin
      for (int n = 1; n <= span; n++) timing_plan[offered + n] = 0;
    end else begin
      foreach (timing_groups[k])
        for (int step = -1; step <= 1; step++)
          if (start + 3 * k + step > 0) timing_plan[offered + start + 3 * k + step] = k;
    end
    offer_event(port, up, accepted);
    if (accepted != offered) fail($sformatf("timed event offered in cycle %0d taken in %0d", offered, accepted));
  endtask

  // Cycles from the event to the first group's change, from a walk timed with a span
  function automatic int timed_start(longint accepted);
    timing_plan.delete();
    if (change_first[0] == change_last[0]) return int'(change_first[0] - accepted);
    fail($sformatf("start of a timed walk not found: its first change lies in cycles %0d to %0d",
                   change_first[0], change_last[0]));
    return 0;
  endfunction

  // A gap whose bounds lie on both sides of the limit cannot be judged, so it fails as not
  // timed and counts as over the limit in the figure. Checking stops at the first failure,
  // since later reads are out of their plan.
  function automatic void timed_gaps(string walk);
    timing_plan.delete();
    for (int k = 0; k < timing_groups.size(); k++) begin
      longint shortest = k > 0 ? change_first[k] - change_last[k - 1] : 0;
      longint longest = k > 0 ? change_last[k] - change_first[k - 1] : 0;
      if (change_first[k] > change_last[k]) begin
        fail($sformatf("%s: selector of group %0d seen new and then old", walk, timing_groups[k]));
        return;
      end
      if (shortest > READ_GAP_LIMIT) begin
        if (shortest > read_gap_max) read_gap_max = int'(shortest);
        $error("walk read gap of at least %0d cycles before read %0d of the %s", shortest, k + 1, walk);
        fail($sformatf("%s: read %0d came at least %0d cycles after the one before", walk, k + 1, shortest));
        return;
      end
      if (longest > READ_GAP_LIMIT) begin
        if (read_gap_max <= READ_GAP_LIMIT) read_gap_max = READ_GAP_LIMIT + 1;
        fail($sformatf("%s: read %0d not timed, its gap lies between %0d and %0d cycles", walk, k + 1,
                       shortest, longest));
        return;
      end
      if (longest > read_gap_max) read_gap_max = int'(longest);
    end
  endfunction

  function automatic void check_selectors();
    for (int word = 0; word < model.num_groups / 32; word++) check_reg(REG_SELECTOR + 16'(4 * word));
  endfunction

  function automatic void check_counters();
    check_reg(REG_LABEL_CORRECTED);
    check_reg(REG_LABEL_UNCORRECTABLE);
    check_reg(REG_LABEL_ERROR_ADDR);
    check_reg(REG_GROUP_CORRECTED);
    check_reg(REG_GROUP_UNCORRECTABLE);
    check_reg(REG_GROUP_ERROR_ADDR);
  endfunction

  function automatic void check_walk_registers();
    check_reg(REG_WALK_STATUS);
    check_reg(REG_WALK_COUNT);
    check_reg(REG_PORT_STATE);
    check_reg(REG_PORT_STATE + 16'd4);
    check_reg(REG_PENDING);
    check_reg(REG_PENDING + 16'd4);
  endfunction

  // RESETS
  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    reset_start = cycle;
    @(negedge clk);
    model.reset_core();
    repeat (length - 1) @(negedge clk);
    rst_n = 1;
    reset_end = cycle;
  endtask

  task automatic pulse_axi_reset(int axi_cycles);
    axi_tick();
    axi_rst_n = 0;
    repeat (axi_cycles) axi_tick();
    axi_rst_n = 1;
  endtask

  task automatic identify();
    bit [31:0] value;
    bit [1:0] response;
    check_reg(REG_ID);
    axi_read(REG_REVISION, value, response);
    if (response !== RESP_OKAY || (value !== 1 && value !== 2)) fail($sformatf("REVISION reads %h", value));
    else model.revision = int'(value);
    axi_read(REG_NUM_GROUPS, value, response);
    if (response !== RESP_OKAY || value < 768 || value > 1024 || value % 32 != 0) begin
      fail($sformatf("NUM_GROUPS reads %h", value));
    end else begin
      model.num_groups = int'(value);
    end
    $display("design revision %0d, %0d groups", model.revision, model.num_groups);
  endtask

  // Revert walks of the final revision would undo selectors that these runs check,
  // so their hold-off is set beyond the length of any run
  task automatic hold_reverts(int ports[$]);
    if (model.revision < 2) return;
    foreach (ports[i]) write_reg(REG_HOLDOFF + 16'(4 * ports[i]), 32'hFFFF);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int port = 33;
    int entries = 256;
    int groups[$];
    bit [19:0] base = 20'h10000 + 20'($urandom_range(4095));
    longint accepted;
    longint done;
    longint start;
    longint stop;
    real walk_rate;
    real lookup_rate;

    fork begin
      cycle_limit = 90000;
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, entries);
      for (int g = 0; g < model.num_groups; g++) groups.push_back(g);
      groups.shuffle();
      build_list(port, groups);
      for (int i = 0; i < entries; i++) post_write(label_addr(i), random_label(0, model.num_groups - 1, 5));
      flush_posted();
      group_done("workload setup");
    end join

    fork begin
      pool_window(base, entries);
      pool_punts(base, entries, 8);
      same_percent = 10;
      density = 100;
      lanes(LANE_RANDOM, LANE_RANDOM);
      cycles(20);
      start = cycle;
      count_from = start;
      $display("FIGURE activity_start_ns %0d", longint'($realtime));
      cycles(300);

      send_event(port, 0, accepted);
      start_walks(accepted);
      wait_walks(20000, done);
      walk_rate = real'(done - accepted) / real'(groups.size());
      cycles(300);

      stop = cycle;
      count_to = stop;
      $display("FIGURE activity_end_ns %0d", longint'($realtime));
      drain();
      lookup_rate = real'(counted) / real'(stop - start);
      $display("FIGURE lookups_per_cycle %0.3f", lookup_rate);
      $display("FIGURE walk_cycles_per_group %0.3f", walk_rate);
      if (counted != 2 * (stop - start))
        fail($sformatf("%0d results for %0d cycles with both lanes full", counted, stop - start));
      if (walk_rate > 6.0) fail($sformatf("walk took %0.2f cycles a group with both lanes full", walk_rate));
      group_done("workload traffic and walk");
    end join

    fork begin
      check_selectors();
      check_walk_registers();
      check_counters();
      group_done("workload registers");
    end join

    // A group write sets its own selector and no other
    fork begin
      for (int word = 0; word < model.num_groups / 32; word++) begin
        int group = 32 * word + (7 * word + 3) % 32;
        bit [56:0] entry = model.group_table[group].data;
        entry[29:24] = 6'(port + 1);
        write_group(group, entry);
      end
      check_selectors();
      group_done("selectors set by group writes");
    end join
  endtask

  // WALK WITH IDLE LANES
  function automatic int swept_group(int position);
    return 32 * ((position + 5) % (model.num_groups / 32)) + position;
  endfunction

  task automatic test_walk_idle();
    int port = 17;
    int length = 256;
    int shuffled[$];
    int groups[$];
    int strip[$];
    int all_ports[$];
    bit all_downs[$];
    bit all_ups[$];
    bit [19:0] base = 20'h00100;
    bit [19:0] labels[$];
    longint accepted;
    longint done;
    int walk_start;
    real rate;

    // Bit 3 of every word and the swept groups stay off the long list. Every group of the
    // long list has a label, and so has the first of the short one.
    fork begin
      for (int word = 0; word < model.num_groups / 32; word++) strip.push_back(32 * word + 3);
      for (int g = 0; g < model.num_groups; g++) begin
        bit swept = 0;
        for (int position = 0; position < 32; position++) if (g == swept_group(position)) swept = 1;
        if (g % 32 != 3 && !swept) shuffled.push_back(g);
      end
      shuffled.shuffle();
      for (int i = 0; i < length; i++) groups.push_back(shuffled[i]);
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, length + 1);
      build_list(port, groups);
      build_list(19, strip);
      for (int i = 0; i < length; i++) begin
        post_write(label_addr(i), label_entry(1'b1, 20'(1000 + i), 1'b0, 10'(groups[i])));
        labels.push_back(base + 20'(i));
      end
      post_write(label_addr(length), label_entry(1'b1, 20'(1000 + length), 1'b0, 10'(strip[0])));
      flush_posted();
      for (int i = 0; i < 32; i++) probe(base + 20'(i), OP_SWAP);
      drain();
      group_done("walk setup");
    end join

    fork begin
      timing_start('{strip[0]}, '{base + 20'(length)}, 1'b1);
      timed_event(19, 0, 0, 40, accepted);
      start_walks(accepted);
      wait_walks(8 * strip.size() + 500, done);
      walk_start = timed_start(accepted);
      check_selectors();
      group_done("walk of one bit in every word");
    end join

    // Port 19 is down, so each write starts another walk of its list. That walk rewrites
    // bit 3 of every word while the written group is the last table access, and no other
    // selector may take the written group's value.
    fork begin
      for (int position = 0; position < 32; position++) begin
        longint issued = cycle;
        if (position == 3) continue;
        write_group(swept_group(position), random_group(19, 0, 1));
        start_walks(issued);
        wait_walks(8 * strip.size() + 500, done);
      end
      check_selectors();
      check_walk_registers();
      group_done("group writes beside walks in other words");
    end join

    fork begin
      timing_start(groups, labels, 1'b1);
      timed_event(port, 0, walk_start, 0, accepted);
      start_walks(accepted);
      wait_walks(8 * length + 500, done);
      rate = real'(done - accepted) / real'(length);
      $display("FIGURE walk_idle_cycles_per_group %0.3f", rate);
      if (done - accepted > 4 * length + 64)
        fail($sformatf("idle walk of %0d groups took %0d cycles", length, done - accepted));
      drain();
      timed_gaps("idle walk");
      $display("FIGURE walk_read_gap_cycles %0d", read_gap_max);
      group_done("idle walk rate and read spacing");
    end join

    fork begin
      for (int i = 0; i < 32; i++) probe(base + 20'(i), OP_SWAP);
      drain();
      check_selectors();
      check_walk_registers();

      send_event(18, 0, accepted);
      start_walks(accepted);
      wait_walks(500, done);
      if (done - accepted > 64) fail($sformatf("walk of an empty list took %0d cycles", done - accepted));
      check_walk_registers();
      group_done("walk results");
    end join

    fork begin
      for (int p = 0; p < 64; p++) begin
        all_ports.push_back(p);
        all_downs.push_back(1'b0);
        all_ups.push_back(1'b1);
      end
      event_burst(all_ports, all_downs);
      check_reg(REG_PORT_STATE);
      check_reg(REG_PORT_STATE + 16'd4);
      start_walks(cycle);
      wait_walks(8 * (strip.size() + length) + 2000, done);
      check_walk_registers();
      hold_reverts(all_ports);
      event_burst(all_ports, all_ups);
      cycles(2);
      check_walk_registers();
      check_selectors();
      group_done("every port down and up");
    end join
  endtask

  // ONE BANK HELD BY TRAFFIC
  task automatic test_skew();
    int port = 20;
    int groups[$];
    bit [19:0] base = 20'h05000;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit [31:0] status;
    bit [1:0] response;
    bit [56:0] entry;
    longint accepted;
    longint held_until;
    longint released;
    longint start;
    longint done;
    real rate;

    fork begin
      groups = '{1, 3, 5, 7};
      for (int g = 2; g < 64; g++) if (g > 7 || g % 2 == 0) groups.push_back(g);
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 16);
      post_group(0, random_group(50, 0, 1));
      build_list(port, groups);
      post_write(label_addr(0), label_entry(1'b1, 20'd777, 1'b0, 10'd0));
      for (int i = 1; i < 16; i++) post_write(label_addr(i), label_entry(1'b1, 20'(2000 + i), 1'b0, 10'(groups[i])));
      flush_posted();
      group_done("skew setup");
    end join

    // Label offset 0 and group 0 in both lanes every cycle hold label bank 0 and group bank 0 in both copies
    fork begin
      hot_label[0] = base;
      hot_label[1] = base;
      lanes(LANE_HOT, LANE_HOT);
      cycles(20);
      send_event(port, 0, accepted);
      start_walks(accepted);
      cycles(1500);
      expect_reg(REG_PENDING, 0);
      axi_read(REG_WALK_STATUS, status, response);
      if (status[0] !== 1'b1) fail("walk not busy while its bank is held");
      axi_read(REG_SELECTOR, low_word, response);
      axi_read(REG_SELECTOR + 16'd4, high_word, response);
      held_until = cycle;
      if ({high_word, low_word} !== 64'hAA)
        fail($sformatf("selectors %h while the bank was held, expected only groups 1, 3, 5 and 7", {high_word, low_word}));
      rate = real'(held_until - accepted) / real'(($countones({high_word, low_word}) > 0) ? $countones({high_word, low_word}) : 1);
      $display("FIGURE walk_skew_cycles_per_group %0.1f", rate);

      lanes(LANE_IDLE, LANE_IDLE);
      released = cycle;
      wait_walks(8 * groups.size() + 500, done);
      if (done - released > 4 * (groups.size() - 4) + 64)
        fail($sformatf("walk took %0d cycles to finish after the traffic stopped", done - released));
      drain();
      check_selectors();
      check_walk_registers();
      group_done("walk held by one bank");
    end join

    // One lane alone reading label bank 0 holds a write to that bank until it times out
    fork begin
      write_reg(REG_ERR_INJECT, inject_word(3, -1, 2'b00));
      lanes(LANE_HOT, lane_mode[1]);
      cycles(10);
      start = cycle;
      write_raw(label_addr(4), label_entry(1'b1, 20'd4444, 1'b0, 10'(groups[4])), 4'hF, response, done);
      $display("label write held by lane 0 answered %b after %0d cycles", response, done - start);
      if (response !== RESP_SLVERR) fail("held label write not answered with SLVERR");
      if (done - start < 1024 || done - start > 1124)
        fail($sformatf("held label write answered after %0d cycles", done - start));
      check_reg(REG_ID);
      check_reg(REG_ERR_INJECT);
      drain();
      check_reg(label_addr(4));
      probe(base + 20'd4, -1);
      drain();
      write_reg(REG_ERR_INJECT, 0);
      group_done("label write time-out");
    end join

    // Both lanes on group bank 0 hold a group write to that bank
    fork begin
      lanes(LANE_HOT, LANE_HOT);
      entry = random_group(port, 0, 1);
      write_reg(group_addr(2, 0), entry[31:0]);
      start = cycle;
      write_raw(group_addr(2, 1), {7'd0, entry[56:32]}, 4'hF, response, done);
      $display("group write held by both lanes answered %b after %0d cycles", response, done - start);
      if (response !== RESP_SLVERR) fail("held group write not answered with SLVERR");
      if (done - start < 1024 || done - start > 1124)
        fail($sformatf("held group write answered after %0d cycles", done - start));
      drain();
      check_reg(group_addr(2, 0));
      check_reg(group_addr(2, 1));
      check_reg(REG_SELECTOR);
      group_done("group write time-out");
    end join
  endtask

  // TABLE WRITES UNDER TRAFFIC
  task automatic test_coherence();
    bit [19:0] base = 20'h06000 + 20'($urandom_range(255));
    int walked[$];
    longint accepted;
    longint done;

    fork begin
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 16);
      for (int g = 0; g < 8; g++) post_group(g, random_group(40 + g, 0, 1));
      for (int i = 0; i < 16; i++) post_write(label_addr(i), random_label(0, 7, 10));
      flush_posted();
      send_event(60, 0, accepted);
      start_walks(accepted);
      wait_walks(500, done);
      group_done("coherence setup");
    end join

    fork begin
      pool_window(base, 16);
      pool_punts(base, 16, 1);
      same_percent = 50;
      density = 100;
      bench.axi_jitter = 2;
      lanes(LANE_RANDOM, LANE_RANDOM);
      cycles(20);
      for (int i = 0; i < 48; i++) begin
        longint issued = cycle;
        if ($urandom_range(1) == 1) begin
          write_reg(label_addr($urandom_range(15)), random_label(0, 7, 10));
        end else begin
          int group = $urandom_range(7);
          bit [56:0] entry = random_group(($urandom_range(3) == 0) ? 60 : 40 + group, 0, 1);
          entry[47] = $urandom_range(9) != 0;
          write_group(group, entry);
          if (model.pending != 0) begin
            start_walks(issued);
            wait_walks(500, done);
          end
        end
        cycles($urandom_range(12, 24));
      end
      drain();
      bench.axi_jitter = 0;
      group_done("table writes under traffic");
    end join

    fork begin
      for (int i = 0; i < 16; i++) check_reg(label_addr(i));
      for (int g = 0; g < 8; g++) begin
        check_reg(group_addr(g, 0));
        check_reg(group_addr(g, 1));
      end
      check_selectors();
      check_counters();
      check_walk_registers();
      group_done("tables after the writes");
    end join

    // Groups moved to another port while the walk of their list runs must end with the
    // selector that their write set, whichever of the write and the walker came first
    fork begin
      for (int g = 0; g < 128; g++) walked.push_back(256 + g);
      build_list(61, walked);
      flush_posted();
      lanes(LANE_RANDOM, LANE_RANDOM);
      send_event(61, 0, accepted);
      start_walks(accepted);
      for (int i = 12; i < 128; i += 9) begin
        bit [56:0] entry = model.group_table[walked[i]].data;
        entry[29:24] = 62;
        write_group(walked[i], entry);
      end
      wait_walks(2000, done);
      drain();
      check_selectors();
      check_walk_registers();
      group_done("group writes racing a walk");
    end join

    // Each port has one group on its list, which is moved to port 62 while the port goes
    // down. The event is offered one cycle later each time, so that the commit meets the
    // walker's read of the group at every offset. The selector must end at 0 in every case.
    fork begin
      for (int i = 0; i < 24; i++) begin
        post_group(448 + i, random_group(8 + i, 0, 1));
        post_write(REG_LIST_HEAD + 16'(4 * (8 + i)), 448 + i);
      end
      flush_posted();
      for (int i = 0; i < 24; i++) begin
        longint issued;
        bit [56:0] entry = model.group_table[448 + i].data;
        entry[29:24] = 62;
        write_reg(group_addr(448 + i, 0), entry[31:0]);
        issued = cycle;
        fork
          write_reg(group_addr(448 + i, 1), {7'd0, entry[56:32]});
          begin
            cycles(i);
            offer_event(8 + i, 0, accepted);
          end
        join
        start_walks(issued);
        wait_walks(500, done);
      end
      check_selectors();
      check_walk_registers();
      group_done("group commits against the walker's read");
    end join
  endtask

  // DAMAGED LISTS
  task automatic test_lists();
    bit [19:0] base = 20'h07000;
    int looped[$] = '{10, 11, 12};
    int mixed[$] = '{20, 21, 22, 23, 24, 25, 26};
    int broken[$] = '{30, 31, 32};
    int normal[$] = '{50, 51, 52};
    int targets[$] = '{20, 21, 22, 23, 26, 30, 31, 32, 50, 12};
    int ports[$];
    bit ups[$];
    bit [56:0] entry;
    longint accepted;
    longint done;

    fork begin
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 16);
      build_list(2, looped);
      post_group(12, random_group(2, 10, 0));
      build_list(3, mixed);
      entry = random_group(3, 25, 0);
      entry[47] = 0;
      post_group(24, entry);
      post_group(25, random_group(9, 26, 0));
      build_list(4, broken);
      build_list(6, normal);
      if (model.num_groups < 1024) begin
        post_group(40, random_group(5, model.num_groups, 0));
        post_write(REG_LIST_HEAD + 16'd20, 40);
      end
      foreach (targets[i]) post_write(label_addr(i), label_entry(1'b1, 20'(3000 + i), 1'b0, 10'(targets[i])));
      flush_posted();

      // Damaged entries are written last, so that no later write to the same word repairs them
      write_reg(REG_ERR_INJECT, inject_word(5, 40, 2'b01));
      write_group(21, model.group_table[21].data);
      write_reg(REG_ERR_INJECT, inject_word(2, 60, 2'b10));
      write_group(22, model.group_table[22].data);
      write_reg(REG_ERR_INJECT, inject_word(0, 63, 2'b00));
      write_group(31, model.group_table[31].data);
      group_done("list setup");
    end join

    // While the looped walk sets selectors in word 0, groups at bit 20 of other words are
    // written for port 8, which is down, so that their commits meet the walker's writes
    fork begin
      send_event(8, 0, accepted);
      start_walks(accepted);
      wait_walks(500, done);
      send_event(2, 0, accepted);
      start_walks(accepted);
      for (int word = 3; word < 29; word++) write_group(32 * word + 20, random_group(8, 0, 1));
      start_walks(accepted);
      wait_walks(8 * model.num_groups + 500, done);
      check_walk_registers();
      check_selectors();
      write_reg(REG_WALK_STATUS, 32'hFFFF_FFFD);
      check_reg(REG_WALK_STATUS);
      write_reg(REG_WALK_STATUS, 32'h0000_0002);
      check_reg(REG_WALK_STATUS);
      group_done("looped list");
    end join

    fork begin
      ports = '{3, 4, 6, 7};
      if (model.num_groups < 1024) ports.push_back(5);
      foreach (ports[i]) ups.push_back(1'b0);
      event_burst(ports, ups);
      start_walks(cycle);
      wait_walks(3000, done);
      check_walk_registers();
      check_selectors();
      group_done("damaged lists and the walks after them");
    end join

    fork begin
      foreach (targets[i]) probe(base + 20'(i), -1);
      drain();
      cycles(10);
      check_counters();
      foreach (targets[i]) begin
        check_reg(group_addr(targets[i], 0));
        check_reg(group_addr(targets[i], 1));
      end
      group_done("lookups and reads of damaged groups");
    end join
  endtask

  // SINGLE AND DOUBLE ERRORS
  task automatic ecc_probe(bit [19:0] label);
    probe(label, -1);
    probe(label, -1);
    drain();
    cycles(10);
    check_counters();
  endtask

  task automatic kept_half(int damaged, bit [31:0] inject, bit [19:0] base);
    int mate = damaged ^ 2;
    write_reg(REG_ERR_INJECT, inject);
    write_group(damaged, model.group_table[damaged].data);
    ecc_probe(base + 20'(16 + damaged - 200));
    write_group(mate, random_group(40 + mate % 16, 0, 1));
    ecc_probe(base + 20'(16 + damaged - 200));
    ecc_probe(base + 20'(16 + mate - 200));
    check_reg(group_addr(damaged, 0));
    check_reg(group_addr(damaged, 1));
    check_reg(group_addr(mate, 0));
    check_reg(group_addr(mate, 1));
  endtask

  task automatic test_ecc();
    bit [19:0] base = 20'h02000;
    bit [31:0] label_injects[$];
    int label_targets[$] = '{1, 2, 3, 5, 6, 7, 9, 10};
    bit [31:0] group_injects[$];
    int group_targets[$] = '{201, 203, 205, 207, 209, 211};

    fork begin
      label_injects.push_back(inject_word(4, -1, 2'b01));
      label_injects.push_back(inject_word(35, -1, 2'b10));
      label_injects.push_back(inject_word(31, -1, 2'b00));
      label_injects.push_back(inject_word(2, 36, 2'b01));
      label_injects.push_back(inject_word(0, 38, 2'b00));
      label_injects.push_back(inject_word(39, 50, 2'b00));
      label_injects.push_back(inject_word(12, 33, 2'b10));
      label_injects.push_back({14'd0, 2'b11, 1'b0, 1'b0, 6'd20, 1'b0, 1'b1, 6'd17});
      group_injects.push_back(inject_word(7, -1, 2'b01));
      group_injects.push_back(inject_word(60, -1, 2'b10));
      group_injects.push_back(inject_word(47, -1, 2'b00));
      group_injects.push_back(inject_word(1, 58, 2'b01));
      group_injects.push_back(inject_word(3, 63, 2'b00));
      group_injects.push_back(inject_word(57, 20, 2'b10));

      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 64);
      for (int g = 200; g < 216; g++) post_group(g, random_group(40 + g % 16, 0, 1));
      for (int i = 0; i < 64; i++) post_write(label_addr(i), label_entry(1'b1, 20'(5000 + i), 1'b0, 10'(200 + i % 16)));
      flush_posted();
      check_counters();
      group_done("ecc setup");
    end join

    fork begin
      foreach (label_targets[c]) begin
        int index = label_targets[c];
        write_reg(REG_ERR_INJECT, label_injects[c]);
        check_reg(REG_ERR_INJECT);
        write_reg(label_addr(index), model.label_table[index].data[31:0]);
        check_reg(REG_ERR_INJECT);
        ecc_probe(base + 20'(index));
        check_reg(label_addr(index));
      end
      group_done("label table errors");
    end join

    fork begin
      write_reg(REG_LABEL_CORRECTED, 32'hFFFF_FFFF);
      write_reg(REG_LABEL_UNCORRECTABLE, 0);
      write_reg(REG_LABEL_ERROR_ADDR, 32'h1234_5678);
      check_counters();
      group_done("label counters clear");
    end join

    fork begin
      foreach (group_targets[c]) begin
        int group = group_targets[c];
        write_reg(REG_ERR_INJECT, group_injects[c]);
        write_group(group, model.group_table[group].data);
        check_reg(REG_ERR_INJECT);
        ecc_probe(base + 20'(16 + group - 200));
        check_reg(group_addr(group, 0));
        check_reg(group_addr(group, 1));
      end
      group_done("group table errors");
    end join

    fork begin
      kept_half(212, inject_word(4, 44, 2'b01), base);
      kept_half(213, inject_word(9, -1, 2'b10), base);
      kept_half(208, inject_word(6, 61, 2'b00), base);
      group_done("kept halves of group words");
    end join

    fork begin
      write_reg(REG_GROUP_CORRECTED, 0);
      write_reg(REG_GROUP_UNCORRECTABLE, 0);
      write_reg(REG_GROUP_ERROR_ADDR, 0);
      check_counters();
      group_done("group counters clear");
    end join

    // A single-bit error at every codeword position, read back and looked up. Each label
    // write is followed by a read of its neighbour, so that no write lands in the wrong entry.
    fork begin
      for (int position = 0; position < 39; position++) begin
        write_reg(REG_ERR_INJECT, inject_word(position, -1, 2'b00));
        write_reg(label_addr(24 + position), model.label_table[24 + position].data[31:0]);
        check_reg(label_addr(23 + position));
        check_reg(label_addr(24 + position));
      end
      for (int i = 23; i < 64; i++) probe(base + 20'(i), -1);
      drain();
      cycles(10);
      check_counters();
      group_done("label errors at every position");
    end join

    // The groups swept here keep an unwritten word mate, which no write repairs
    fork begin
      for (int position = 0; position < 64; position++) begin
        int group = 288 + 4 * (position / 2) + position % 2;
        post_group(group, random_group(40 + position % 16, 0, 1));
        post_write(label_addr(64 + position), label_entry(1'b1, 20'(6000 + position), 1'b0, 10'(group)));
      end
      post_write(REG_WIN_SIZE, 128);
      flush_posted();
      for (int position = 0; position < 64; position++) begin
        int group = 288 + 4 * (position / 2) + position % 2;
        write_reg(REG_ERR_INJECT, inject_word(position, -1, 2'b00));
        write_group(group, model.group_table[group].data);
        check_reg(group_addr(group, 0));
        check_reg(group_addr(group, 1));
      end
      for (int i = 64; i < 128; i++) probe(base + 20'(i), -1);
      drain();
      cycles(10);
      check_counters();
      group_done("group errors at every position");
    end join

    // Each entry is bad in one copy only. The lane that owns the good copy reads the
    // entry in every cycle, so the read must wait for that lane to stop.
    fork begin
      post_write(REG_WIN_SIZE, 130);
      post_group(240, random_group(50, 0, 1));
      post_group(241, random_group(51, 0, 1));
      post_write(label_addr(128), label_entry(1'b1, 20'd6128, 1'b0, 10'd240));
      post_write(label_addr(129), label_entry(1'b1, 20'd6129, 1'b0, 10'd241));
      flush_posted();
      write_reg(REG_ERR_INJECT, inject_word(5, 17, 2'b10));
      write_reg(label_addr(128), model.label_table[128].data[31:0]);
      write_reg(REG_ERR_INJECT, inject_word(1, 30, 2'b01));
      write_reg(label_addr(129), model.label_table[129].data[31:0]);
      write_reg(REG_ERR_INJECT, inject_word(8, 45, 2'b10));
      write_group(240, model.group_table[240].data);
      write_reg(REG_ERR_INJECT, inject_word(2, 59, 2'b01));
      write_group(241, model.group_table[241].data);
      for (int c = 0; c < 4; c++) begin
        int lane = c % 2;
        hot_label[lane] = base + 20'(128 + lane);
        lanes(lane == 0 ? LANE_HOT : LANE_IDLE, lane == 1 ? LANE_HOT : LANE_IDLE);
        cycles(10);
        check_reg(c < 2 ? label_addr(128 + lane) : group_addr(240 + lane, 0));
        cycles(150);
        drain();
        settle();
      end
      check_counters();
      group_done("reads retried in a copy held by its lane");
    end join
  endtask

  // WINDOW AND ENTRY CHECKS
  task automatic set_window(bit [19:0] base, bit [13:0] size);
    drain();
    write_reg(REG_WIN_BASE, {12'd0, base});
    write_reg(REG_WIN_SIZE, {18'd0, size});
  endtask

  task automatic test_punt();
    bit too_big = model.num_groups < 1024;
    int big_op = too_big ? OP_DROP : OP_SWAP;

    fork begin
      post_group(300, group_entry(12'd101, 12'd201, 6'd41, 6'd42, 10'd0, 1'b1, 1'b1, 9'd0));
      post_group(301, group_entry(12'd102, 12'd202, 6'd41, 6'd42, 10'd0, 1'b1, 1'b0, 9'd0));
      post_group(302, group_entry(12'd103, 12'd203, 6'd43, 6'd44, 10'd0, 1'b1, 1'b1, 9'h1FF));
      post_write(label_addr(0), label_entry(1'b1, 20'd1000, 1'b0, 10'd300));
      post_write(label_addr(1), label_entry(1'b1, 20'd3, 1'b0, 10'd300));
      post_write(label_addr(2), label_entry(1'b0, 20'd1001, 1'b0, 10'd300));
      post_write(label_addr(3), label_entry(1'b1, 20'd1002, 1'b1, 10'd300));
      post_write(label_addr(4), label_entry(1'b1, 20'd1003, 1'b0, 10'd301));
      post_write(label_addr(5), label_entry(1'b1, 20'd1004, 1'b0, too_big ? 10'(model.num_groups) : 10'd302));
      for (int i = 6; i < 100; i++) post_write(label_addr(i), label_entry(1'b1, 20'(2000 + i), 1'b0, 10'd302));
      post_write(label_addr(8191), label_entry(1'b1, 20'd4000, 1'b0, 10'd300));
      flush_posted();
      group_done("punt setup");
    end join

    fork begin
      probe(20'd1000, OP_PUNT);
      drain();
      set_window(20'd1000, 14'd100);
      probe(20'd999, OP_PUNT);
      probe(20'd1000, OP_SWAP);
      probe(20'd1001, OP_POP);
      probe(20'd1002, OP_DROP);
      probe(20'd1003, OP_DROP);
      probe(20'd1004, OP_DROP);
      probe(20'd1005, big_op);
      probe(20'd1099, OP_SWAP);
      probe(20'd1100, OP_PUNT);
      probe(20'd0, OP_PUNT);
      probe(20'd15, OP_PUNT);
      probe(20'hFFFFF, OP_PUNT);
      drain();
      group_done("window edges and entry checks");
    end join

    fork begin
      set_window(20'd0, 14'd100);
      for (int label = 0; label < 16; label++) probe(20'(label), OP_PUNT);
      probe(20'd16, OP_SWAP);
      probe(20'd99, OP_SWAP);
      probe(20'd100, OP_PUNT);
      set_window(20'd5, 14'd100);
      probe(20'd5, OP_PUNT);
      probe(20'd15, OP_PUNT);
      probe(20'd16, OP_SWAP);
      probe(20'd104, OP_SWAP);
      probe(20'd105, OP_PUNT);
      drain();
      group_done("reserved labels");
    end join

    fork begin
      set_window(20'd1000, 14'd0);
      probe(20'd1000, OP_PUNT);
      probe(20'd1001, OP_PUNT);
      set_window(20'd2000, 14'h3FFF);
      probe(20'd1999, OP_PUNT);
      probe(20'd2000, OP_SWAP);
      probe(20'(2000 + 8191), OP_SWAP);
      probe(20'(2000 + 8192), OP_PUNT);
      probe(20'(2000 + 9000), OP_PUNT);
      set_window(20'd2000, 14'd8193);
      probe(20'(2000 + 8191), OP_SWAP);
      probe(20'(2000 + 8192), OP_PUNT);
      set_window(20'd2000, 14'd8192);
      probe(20'(2000 + 8191), OP_SWAP);
      probe(20'(2000 + 8192), OP_PUNT);
      set_window(20'hFFFF8, 14'd8192);
      probe(20'hFFFF7, OP_PUNT);
      probe(20'hFFFF8, OP_SWAP);
      probe(20'hFFFFF, OP_SWAP);
      probe(20'd16, OP_PUNT);
      drain();
      group_done("window sizes");
    end join
  endtask

  // AXI4-LITE SLAVE
  task automatic ordered_write(bit [15:0] address, bit [31:0] data, int aw_delay, int w_delay);
    bit [1:0] response;
    bit [31:0] unused;
    longint done;
    int id;
    model.write_begin(address, data, 4'hF, cycle);
    id = bench.issue_write(address, data, 4'hF, aw_delay, w_delay);
    await(id);
    bench.take(id, response, unused, done);
    model.write_end(address, data, 4'hF, response, done);
    if (response !== model.write_response(address, 4'hF))
      fail($sformatf("write with AW delay %0d and W delay %0d answered %b", aw_delay, w_delay, response));
    check_reg(address);
  endtask

  task automatic test_axi();
    bit [15:0] unmapped[$] = '{16'h001C, 16'h002C, 16'h003C, 16'h0054, 16'h0100, 16'h0500, 16'h0900, 16'h1000, 16'h3FFC,
                               REG_SELECTOR + 16'(model.num_groups / 8), 16'h07FC};
    bit [15:0] read_only[$] = '{REG_ID, REG_REVISION, REG_PORT_STATE, REG_PORT_STATE + 16'd4, REG_PENDING,
                                REG_PENDING + 16'd4, REG_NUM_GROUPS, REG_SELECTOR, REG_SELECTOR + 16'h14, REG_WALK_COUNT};
    bit [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000};
    bit [19:0] base = 20'h08000;
    longint accepted;
    longint done;

    fork begin
      bready_percent = 40;
      rready_percent = 40;
      bench.axi_jitter = 3;
      patterns.push_back($urandom);
      foreach (patterns[i]) begin
        write_reg(REG_WIN_BASE, patterns[i]);
        check_reg(REG_WIN_BASE);
        write_reg(REG_WIN_SIZE, patterns[i]);
        check_reg(REG_WIN_SIZE);
        write_reg(REG_ERR_INJECT, patterns[i]);
        check_reg(REG_ERR_INJECT);
      end
      write_reg(REG_ERR_INJECT, 0);
      for (int port = 0; port < 64; port++) write_reg(REG_LIST_HEAD + 16'(4 * port), (port % 8 == 0) ? 32'hFFFF_FFFF : $urandom);
      for (int port = 0; port < 64; port++) check_reg(REG_LIST_HEAD + 16'(4 * port));
      for (int port = 0; port < 64; port++) write_reg(REG_HOLDOFF + 16'(4 * port), $urandom);
      for (int port = 0; port < 64; port++) check_reg(REG_HOLDOFF + 16'(4 * port));
      write_reg(REG_WIN_BASE + 16'd3, 32'h000A_BCDE);
      check_reg(REG_WIN_BASE + 16'd1);
      check_reg(REG_WIN_BASE);
      group_done("register read after write");
    end join

    fork begin
      post_group(410, random_group(12, 0, 1));
      post_write(label_addr(3), label_entry(1'b1, 20'd333, 1'b0, 10'd410));
      flush_posted();
      write_strobe(REG_WIN_BASE, $urandom, 4'b0111);
      write_strobe(REG_WIN_SIZE, $urandom, 4'b1000);
      write_strobe(REG_ERR_INJECT, $urandom, 4'b0000);
      write_strobe(label_addr(3), $urandom, 4'b1110);
      write_strobe(group_addr(410, 1), $urandom, 4'b0011);
      check_reg(REG_WIN_BASE);
      check_reg(REG_WIN_SIZE);
      check_reg(REG_ERR_INJECT);
      check_reg(label_addr(3));
      check_reg(group_addr(410, 0));
      check_reg(group_addr(410, 1));
      group_done("partial write strobes");
    end join

    fork begin
      foreach (read_only[i]) begin
        write_reg(read_only[i], $urandom);
        check_reg(read_only[i]);
      end
      foreach (unmapped[i]) begin
        write_reg(unmapped[i], $urandom);
        check_reg(unmapped[i]);
      end
      for (int group = model.num_groups; group < 2048; group += 347) begin
        write_reg(group_addr(group, 0), $urandom);
        write_reg(group_addr(group, 1), $urandom);
        check_reg(group_addr(group, 0));
        check_reg(group_addr(group, 1));
      end
      write_reg(group_addr(2047, 1), $urandom);
      check_reg(group_addr(2047, 0));
      group_done("read-only, unmapped and out-of-range addresses");
    end join

    fork begin
      ordered_write(REG_WIN_BASE, $urandom, 0, 4);
      ordered_write(REG_WIN_BASE, $urandom, 4, 0);
      ordered_write(label_addr(7), label_entry(1'b1, 20'd777, 1'b0, 10'd410), 0, 3);
      ordered_write(label_addr(7), label_entry(1'b1, 20'd778, 1'b0, 10'd410), 3, 0);
      group_done("address and data in either order");
    end join

    // Writes and reads outstanding together
    fork begin
      bench.ordered = 0;
      fork
        for (int i = 0; i < 8; i++) write_reg(REG_LIST_HEAD + 16'(4 * i), $urandom);
        for (int i = 0; i < 8; i++) check_reg(REG_ID);
      join
      settle();
      bench.ordered = 1;
      for (int i = 0; i < 8; i++) check_reg(REG_LIST_HEAD + 16'(4 * i));
      group_done("writes and reads together");
    end join

    // Table writes and table reads outstanding together
    fork begin
      for (int i = 0; i < 8; i++) begin
        post_write(label_addr(40 + i), label_entry(1'b1, 20'(4000 + i), 1'b0, 10'd410));
        post_group(420 + i, random_group(12 + i, 0, 1));
      end
      flush_posted();
      bench.ordered = 0;
      fork
        for (int i = 0; i < 8; i++) begin
          write_reg(label_addr(48 + i), label_entry(1'b1, 20'(4800 + i), 1'b0, 10'd410));
          write_group(428 + i, random_group(20 + i, 0, 1));
        end
        for (int i = 0; i < 24; i++) begin
          check_reg(label_addr(40 + i % 8));
          check_reg(group_addr(420 + i % 8, i % 2));
          cycles(4);
        end
      join
      settle();
      bench.ordered = 1;
      for (int i = 0; i < 8; i++) begin
        check_reg(label_addr(48 + i));
        check_reg(group_addr(428 + i, 0));
        check_reg(group_addr(428 + i, 1));
      end
      group_done("table writes and reads together");
    end join

    // The staged low word is shared by every group
    fork begin
      begin
        bit [56:0] first = random_group(12, 0, 1);
        bit [56:0] second = random_group(13, 0, 1);
        write_reg(group_addr(410, 0), first[31:0]);
        write_reg(group_addr(411, 0), second[31:0]);
        write_reg(group_addr(410, 1), {7'd0, first[56:32]});
        check_reg(group_addr(410, 0));
        check_reg(group_addr(410, 1));
      end
      group_done("shared low word");
    end join

    // Walk error status and its clearing
    fork begin
      for (int port = 0; port < 64; port++) write_reg(REG_LIST_HEAD + 16'(4 * port), LIST_EMPTY);
      write_reg(REG_ERR_INJECT, inject_word(2, 9, 2'b00));
      write_group(400, random_group(1, 0, 1));
      write_reg(REG_LIST_HEAD + 16'd4, 400);
      send_event(1, 0, accepted);
      start_walks(accepted);
      wait_walks(500, done);
      check_walk_registers();
      write_reg(REG_WALK_STATUS, 32'hFFFF_FFFD);
      check_reg(REG_WALK_STATUS);
      write_reg(REG_WALK_STATUS, 32'h0000_0002);
      check_reg(REG_WALK_STATUS);
      group_done("walk status clear");
    end join

    // Counters clear on any full write
    fork begin
      write_reg(REG_WIN_BASE, {12'd0, base});
      write_reg(REG_WIN_SIZE, 8);
      write_reg(label_addr(4), label_entry(1'b1, 20'd444, 1'b0, 10'd400));
      write_reg(REG_ERR_INJECT, inject_word(8, -1, 2'b00));
      write_reg(label_addr(3), model.label_table[3].data[31:0]);
      probe(base + 20'd3, -1);
      probe(base + 20'd4, OP_DROP);
      drain();
      cycles(10);
      check_counters();
      write_strobe(REG_LABEL_CORRECTED, 0, 4'b0001);
      check_counters();
      write_reg(REG_LABEL_CORRECTED, $urandom);
      write_reg(REG_GROUP_UNCORRECTABLE, $urandom);
      write_reg(REG_GROUP_ERROR_ADDR, $urandom);
      check_counters();
      group_done("counter clear");
    end join

    bready_percent = 100;
    rready_percent = 100;
    bench.axi_jitter = 0;
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_reset_core();
    int port = 21;
    int groups[$];
    bit [19:0] base = 20'h03000;
    bit [1:0] response;
    bit [56:0] entry;
    longint accepted;
    longint done;
    longint released;
    longint event_accepted;

    fork begin
      for (int g = 0; g < 128; g++) groups.push_back(g);
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 64);
      build_list(port, groups);
      for (int i = 0; i < 64; i++) post_write(label_addr(i), random_label(0, 127, 5));
      post_write(label_addr(63), label_entry(1'b1, 20'd6300, 1'b0, 10'd7));
      flush_posted();
      group_done("reset setup");
    end join

    // A label write held by lane 0, a walk and traffic in both lanes when rst_n falls
    fork begin
      write_reg(REG_ERR_INJECT, inject_word(7, -1, 2'b00));
      pool_window(base, 64);
      hot_label[0] = base + 20'd1;
      lanes(LANE_HOT, LANE_RANDOM);
      send_event(port, 0, accepted);
      start_walks(accepted);
      release_answered = 0;
      bench.ordered = 0;
      fork
        write_raw(label_addr(5), label_entry(1'b1, 20'd9999, 1'b0, 10'd5), 4'hF, response, done);
        begin
          cycles(60 + $urandom_range(20));
          pulse_core_reset(4 + $urandom_range(3));
          released = cycle;
          fork
            check_reg(REG_ID);
            offer_event(5, 1, event_accepted);
          join
        end
      join
      bench.ordered = 1;
      if (response !== RESP_SLVERR) fail($sformatf("write cut by rst_n answered %b", response));
      if (event_accepted != released + 1)
        fail($sformatf("event offered in the first cycle after rst_n accepted %0d cycles later", event_accepted - released));
      if (last_ar_cycle > released + 6)
        fail($sformatf("read issued after rst_n accepted %0d cycles later", last_ar_cycle - released));
      cycles(20);
      if (!release_answered) fail("no result for the request in the first cycle after rst_n");
      drain();
      group_done("core reset in mid-traffic");
    end join

    fork begin
      expect_reg(REG_WIN_SIZE, 0);
      expect_reg(REG_PORT_STATE, 32'hFFFF_FFFF);
      expect_reg(REG_LIST_HEAD + 16'(4 * port), LIST_EMPTY);
      check_reg(REG_WIN_BASE);
      check_reg(REG_ERR_INJECT);
      check_walk_registers();
      check_counters();
      check_selectors();
      for (int p = 0; p < 64; p += 9) check_reg(REG_LIST_HEAD + 16'(4 * p));
      check_reg(REG_HOLDOFF + 16'(4 * port));
      group_done("registers after rst_n");
    end join

    fork begin
      write_reg(REG_WIN_BASE, {12'd0, base});
      write_reg(REG_WIN_SIZE, 64);
      check_reg(label_addr(5));
      probe(base + 20'd5, -1);
      probe(base + 20'd1, -1);
      drain();
      group_done("write cut by rst_n");
    end join

    // A group write at a random point against the reset
    fork begin
      write_reg(REG_LIST_HEAD + 16'(4 * port), 0);
      lanes(LANE_RANDOM, LANE_RANDOM);
      send_event(port, 0, accepted);
      start_walks(accepted);
      entry = random_group(port, 8, 0);
      write_reg(group_addr(7, 0), entry[31:0]);
      fork
        write_raw(group_addr(7, 1), {7'd0, entry[56:32]}, 4'hF, response, done);
        begin
          cycles(6 + $urandom_range(10));
          pulse_core_reset(4);
        end
      join
      $display("group write against rst_n answered %b", response);
      if (response !== RESP_OKAY && response !== RESP_SLVERR) fail("group write against rst_n not answered");
      drain();
      write_reg(REG_WIN_BASE, {12'd0, base});
      write_reg(REG_WIN_SIZE, 64);
      check_reg(group_addr(7, 0));
      check_reg(group_addr(7, 1));
      probe(base + 20'd63, -1);
      drain();
      group_done("group write against rst_n");
    end join

    // Transfers against the start of rst_n. One taken at an edge that samples rst_n at 0
    // must be answered with SLVERR.
    fork begin
      for (int lead = 0; lead < 8; lead++) begin
        int id;
        bit [31:0] data;
        longint taken;
        bit write = lead % 2 == 0;
        id = write ? bench.issue_write(REG_ERR_INJECT, 32'h41, 4'hF, 0, 0) : bench.issue_read(REG_ID, 0);
        cycles(lead / 2);
        pulse_core_reset(4);
        await(id);
        taken = bench.taken_at.exists(id) ? bench.taken_at[id] : -1;
        bench.take(id, response, data, done);
        if (taken > reset_start && taken <= reset_end) begin
          if (response !== RESP_SLVERR || data !== 0)
            fail($sformatf("transfer taken at edge %0d during rst_n (%0d to %0d) answered %b, data %h",
                           taken, reset_start, reset_end, response, data));
        end else if (taken > reset_end) begin
          if (response !== RESP_OKAY) fail($sformatf("transfer taken after rst_n answered %b", response));
          if (write) model.write_end(REG_ERR_INJECT, 32'h41, 4'hF, RESP_OKAY, done);
        end else if (!write && response === RESP_OKAY && data !== ID_VALUE) begin
          fail($sformatf("read of ID before rst_n gave %h", data));
        end
        check_reg(REG_ERR_INJECT);
        settle();
        write_reg(REG_ERR_INJECT, 0);
      end
      group_done("transfers against the start of rst_n");
    end join
  endtask

  // AXI RESET IN MID-TRAFFIC
  task automatic test_reset_axi();
    int port = 22;
    int groups[$];
    bit [19:0] base = 20'h09000;
    bit [1:0] response;
    bit [31:0] data;
    int write_id;
    int read_id;
    longint accepted;
    longint done;
    longint start;

    fork begin
      for (int g = 0; g < 128; g++) groups.push_back(g);
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 64);
      build_list(port, groups);
      for (int i = 0; i < 64; i++) post_write(label_addr(i), random_label(0, 127, 5));
      flush_posted();
      group_done("reset setup");
    end join

    fork begin
      pool_window(base, 64);
      lanes(LANE_RANDOM, LANE_RANDOM);
      send_event(port, 0, accepted);
      start_walks(accepted);
      write_reg(REG_ERR_INJECT, inject_word(11, 12, 2'b01));
      write_reg(REG_LIST_HEAD + 16'd160, 32'h0000_0123);

      // A read and a write whose responses are not taken when axi_rst_n falls
      settle();
      bench.ordered = 0;
      rready_percent = 0;
      bready_percent = 0;
      model.write_begin(REG_LIST_HEAD + 16'd164, 32'h55, 4'hF, cycle);
      write_id = bench.issue_write(REG_LIST_HEAD + 16'd164, 32'h55, 4'hF, 0, 0);
      read_id = bench.issue_read(REG_WIN_BASE, 0);
      start = cycle;
      while (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) begin
        axi_tick();
        if (cycle - start > 200) begin
          fail("responses never came");
          break;
        end
      end
      model.write_end(REG_LIST_HEAD + 16'd164, 32'h55, 4'hF, RESP_OKAY, cycle);
      pulse_axi_reset(3);
      rready_percent = 100;
      bready_percent = 100;
      bench.ordered = 1;
      await(write_id);
      bench.take(write_id, response, data, done);
      if (response !== RESP_DROPPED) fail("write response not dropped by axi_rst_n");
      await(read_id);
      bench.take(read_id, response, data, done);
      if (response !== RESP_DROPPED) fail("read response not dropped by axi_rst_n");
      fork
        check_reg(REG_ID);
        begin
          axi_tick();
          if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("a response survived axi_rst_n");
        end
      join
      check_reg(REG_WIN_BASE);
      check_reg(REG_WIN_SIZE);
      check_reg(REG_ERR_INJECT);
      check_reg(REG_LIST_HEAD + 16'd160);
      check_reg(REG_LIST_HEAD + 16'd164);
      check_reg(REG_LIST_HEAD + 16'(4 * port));
      check_reg(REG_PORT_STATE);
      wait_walks(4000, done);
      check_walk_registers();
      check_selectors();
      group_done("axi reset with responses waiting");
    end join

    // A label write held by lane 0 and cancelled by axi_rst_n
    fork begin
      write_reg(REG_ERR_INJECT, inject_word(13, -1, 2'b10));
      hot_label[0] = base + 20'd1;
      lanes(LANE_HOT, lane_mode[1]);
      fork
        write_raw(label_addr(5), label_entry(1'b1, 20'd5555, 1'b0, 10'd5), 4'hF, response, done);
        begin
          cycles(100 + $urandom_range(50));
          pulse_axi_reset(2);
        end
      join
      if (response !== RESP_DROPPED) fail($sformatf("write held across axi_rst_n answered %b", response));
      check_reg(REG_ERR_INJECT);
      cycles(1200);
      drain();
      check_reg(label_addr(5));
      probe(base + 20'd5, -1);
      drain();
      write_reg(REG_ERR_INJECT, 0);
      write_reg(label_addr(6), label_entry(1'b1, 20'd6666, 1'b0, 10'd6));
      check_reg(label_addr(6));
      probe(base + 20'd6, -1);
      drain();
      check_counters();
      group_done("axi reset with a held write");
    end join
  endtask

  // PORT EVENTS AND LIST EDITS
  function automatic bit [31:0] port_bits(int ports[$]);
    bit [31:0] value = 0;
    foreach (ports[i]) value[ports[i]] = 1;
    return value;
  endfunction

  task automatic selector_bit(int group, bit want);
    bit [31:0] value;
    bit [1:0] response;
    axi_read(REG_SELECTOR + 16'(4 * (group / 32)), value, response);
    if (response !== RESP_OKAY || value[group % 32] !== want)
      fail($sformatf("selector of group %0d reads %b, expected %b", group, value[group % 32], want));
  endtask

  task automatic test_events();
    bit [19:0] base = 20'h04000;
    int targets[$] = '{100, 110, 130, 180, 233, 213, 221, 170, 201, 104};
    int port3[$];
    int port5[$];
    int port9[$];
    int ports[$];
    bit ups[$];
    bit [31:0] remaining;
    bit [31:0] value;
    bit [1:0] response;
    longint accepted;
    longint done;
    longint start;

    fork begin
      hold_reverts('{7, 11, 16, 63});
      for (int g = 110; g < 126; g++) port3.push_back(g);
      for (int g = 130; g < 146; g++) port5.push_back(g);
      for (int g = 180; g < 196; g++) port9.push_back(g);
      post_write(REG_WIN_BASE, {12'd0, base});
      post_write(REG_WIN_SIZE, 16);
      post_group(100, random_group(45, 0, 1));
      build_list(1, '{101, 104, 105});
      build_list(3, port3);
      build_list(5, port5);
      build_list(7, '{170, 171, 172, 173});
      build_list(9, port9);
      build_list(11, '{201, 202, 203, 205});
      build_list(14, '{210, 211});
      build_list(16, '{233});
      post_group(221, random_group(15, 0, 1));
      post_group(213, random_group(44, 0, 1));
      foreach (targets[i]) post_write(label_addr(i), label_entry(1'b1, 20'(7000 + i), 1'b0, 10'(targets[i])));
      flush_posted();
      group_done("events setup");
    end join

    // Walks that end before the held phase
    fork begin
      event_burst('{14, 15, 16}, '{1'b0, 1'b0, 1'b0});
      start_walks(cycle);
      wait_walks(1000, done);
      send_event(16, 1, accepted);
      check_walk_registers();
      check_selectors();
      for (int i = 0; i < targets.size(); i++) probe(base + 20'(i), -1);
      drain();
      group_done("walks before the held phase");
    end join

    // Both lanes on group 100 hold group bank 0, so the walk of port 1 stops at group 104
    fork begin
      hot_label[0] = base;
      hot_label[1] = base;
      lanes(LANE_HOT, LANE_HOT);
      cycles(10);
      send_event(1, 0, accepted);
      start_walks(accepted);
      cycles(60);
      expect_reg(REG_PENDING, 0);
      expect_reg(REG_PORT_STATE, ~port_bits('{1, 14, 15}));
      axi_read(REG_WALK_STATUS, value, response);
      if (value[0] !== 1'b1) fail("walk of port 1 not busy while held");
      selector_bit(101, 1);
      selector_bit(104, 0);

      event_burst('{5, 5, 3, 9, 7, 7, 40, 63, 63}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1});
      cycles(2);
      expect_reg(REG_PENDING, port_bits('{3, 5, 9}));
      expect_reg(REG_PENDING + 16'd4, port_bits('{40 - 32}));
      expect_reg(REG_PORT_STATE, ~port_bits('{1, 3, 5, 9, 14, 15}));
      expect_reg(REG_PORT_STATE + 16'd4, ~port_bits('{40 - 32}));
      group_done("events while the walker is held");
    end join

    // List edits while the walker is held. The groups are odd, so their bank is free.
    fork begin
      write_group(213, random_group(14, 0, 1));
      selector_bit(213, 1);
      write_reg(REG_LIST_HEAD + 16'(4 * 15), 221);
      write_reg(REG_LIST_HEAD + 16'(4 * 16), 233);
      write_group(233, random_group(16, 0, 1));
      selector_bit(233, 0);
      expect_reg(REG_PENDING, port_bits('{3, 5, 9, 14, 15}));
      group_done("list edits while the walker is held");
    end join

    // Released, the pending walks must go lowest port first
    fork begin
      lanes(LANE_IDLE, LANE_IDLE);
      start_walks(cycle);
      remaining = port_bits('{3, 5, 9, 14, 15});
      start = cycle;
      while (remaining != 0) begin
        bit [31:0] lowest;
        axi_read(REG_PENDING, value, response);
        if ((value & ~remaining) != 0) fail($sformatf("pending bits %h appeared", value & ~remaining));
        lowest = value & -value;
        if (value != (remaining & ~(lowest - 1)) && value != 0)
          fail($sformatf("pending %h while %h were waiting: not lowest port first", value, remaining));
        remaining = value;
        if (cycle - start > 3000) begin
          fail("pending walks not served");
          break;
        end
      end
      wait_walks(3000, done);
      check_walk_registers();
      check_selectors();
      for (int i = 0; i < targets.size(); i++) probe(base + 20'(i), -1);
      drain();
      group_done("pending walks served in port order");
    end join

    // An up event during a walk lets that walk finish
    fork begin
      lanes(LANE_HOT, LANE_HOT);
      cycles(10);
      send_event(11, 0, accepted);
      start_walks(accepted);
      cycles(40);
      selector_bit(201, 1);
      selector_bit(202, 0);
      send_event(11, 1, accepted);
      cycles(2);
      expect_reg(REG_PENDING, 0);
      expect_reg(REG_PORT_STATE, ~port_bits('{1, 3, 5, 9, 14, 15}));
      lanes(LANE_IDLE, LANE_IDLE);
      wait_walks(1000, done);
      check_walk_registers();
      check_selectors();
      for (int i = 0; i < targets.size(); i++) probe(base + 20'(i), -1);
      drain();
      group_done("up event during a walk");
    end join
  endtask

  // HEADER VECTOR THROUGH BOTH RESETS
  task automatic test_hv();
    for (int i = 0; i < 64; i++) pool.push_back(20'($urandom));
    density = 70;
    lanes(LANE_RANDOM, LANE_RANDOM);
    cycles(200);
    pulse_core_reset(5);
    cycles(100);
    pulse_axi_reset(2);
    cycles(100);
    fork
      pulse_core_reset(6);
      pulse_axi_reset(3);
    join
    cycles(200);
    check_reg(REG_ID);
    check_reg(REG_WIN_SIZE);
    group_done("header vector through both resets");
  endtask

  // MAIN
  bit started;

  initial begin
    model = new();
    bench = new(model);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    started = 0;
    cycle = 0;
    cycle_limit = 60000;
    bready_percent = 100;
    rready_percent = 100;
    same_percent = 0;
    density = 100;
    count_from = NEVER;
    count_to = NEVER;
    counted = 0;
    release_cycle = -1;
    release_answered = 0;
    reset_acted = 0;
    rst_history = 0;
    axi_rst_sampled = 0;
    max_latency = 0;
    events_taken = 0;
    event_cycle = 0;
    reset_start = 0;
    reset_end = 0;
    last_ar_cycle = 0;
    prev_bvalid = 0;
    prev_bready = 0;
    prev_bresp = 0;
    prev_rvalid = 0;
    prev_rready = 0;
    prev_r = 0;
    lane0_label = 0;
    hot_label[0] = 0;
    hot_label[1] = 0;
    got[0] = 0;
    got[1] = 0;
    got_asymmetric[0] = 0;
    got_asymmetric[1] = 0;
    lane_mode[0] = LANE_IDLE;
    lane_mode[1] = LANE_IDLE;
    lane_valid[0] = 0;
    lane_valid[1] = 0;
    lane_shim[0] = 0;
    lane_shim[1] = 0;
    lane_ctx[0] = 0;
    lane_ctx[1] = 0;
    drive_want[0] = -1;
    drive_want[1] = -1;
    rst_n = 0;
    axi_rst_n = 0;
    evt_valid = 0;
    evt_port = 0;
    evt_up = 0;
    hv_in = 0;
    for (int i = 0; i < 4; i++) hv_history[i] = 0;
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
    cycles(6);
    identify();
    group_done("identification");

    started = 1;
    if (!(test_name inside {"workload", "walk_idle", "skew", "coherence", "lists", "ecc", "punt", "axi", "reset_core", "reset_axi", "events", "hv"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  task automatic end_run();
    drain();
    settle();
    cycles(20);
    if (!bench.idle()) fail("AXI transactions left over at the end");
    finish_run();
  endtask

  // Each run is its own process, and each check group inside a run is a fork of its own.
  // The simulator compiles every process into one C++ function with all its tasks inlined,
  // and its compile time grows much faster than the size of that function.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "walk_idle") begin
      test_walk_idle();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "skew") begin
      test_skew();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "coherence") begin
      test_coherence();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lists") begin
      test_lists();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      test_ecc();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "punt") begin
      test_punt();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "events") begin
      test_events();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "hv") begin
      test_hv();
      end_run();
    end
  end

endmodule

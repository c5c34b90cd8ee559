diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=reset_core",
       "+test=reset_axi",
       "+test=events",
-      "+test=hv"
+      "+test=revert"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/lfib_model_pkg.sv b/tb/lfib_model_pkg.sv
--- a/tb/lfib_model_pkg.sv
+++ b/tb/lfib_model_pkg.sv
@@ -31,6 +31,7 @@
   localparam bit [15:0] REG_PORT_STATE = 16'h0040;
   localparam bit [15:0] REG_PENDING = 16'h0048;
   localparam bit [15:0] REG_NUM_GROUPS = 16'h0050;
+  localparam bit [15:0] REG_HOLDOFF_UNIT = 16'h0054;
   localparam bit [15:0] REG_LIST_HEAD = 16'h0400;
   localparam bit [15:0] REG_SELECTOR = 16'h0600;
   localparam bit [15:0] REG_HOLDOFF = 16'h0800;
@@ -139,10 +140,24 @@
     longint pending_from;
     bit [31:0] list_head[PORTS];
     bit [31:0] holdoff[PORTS];
+    bit [3:0] holdoff_unit;
     bit [31:0] staged_low;
     bit walks_open;
     int reset_count;
 
+    // HOLD-OFF TIMERS AND REVERTS
+    bit [63:0] timer_running;
+    longint timer_expiry[PORTS];  // no revert before
+    longint timer_latest[PORTS];  // revert queued by
+    longint timer_start[PORTS];
+    int timer_units[PORTS];
+    longint timer_shortest[PORTS];  // shortest unit seen while running
+    int timer_unit_writes[PORTS];
+    bit [63:0] revert_queued;
+    bit [63:0] reverts_open;  // started and not yet seen to end
+    longint reverts_due;  // every queued revert is queued in the design by then
+    int reverts_started;  // WALK_COUNT counts a revert when it starts, which the bench cannot time
+
     // WRITE IN FLIGHT
     bit write_is_table;
     int write_windows[$];
@@ -195,7 +210,15 @@
       for (int p = 0; p < PORTS; p++) begin
         list_head[p] = LIST_EMPTY;
         holdoff[p] = 0;
+        timer_expiry[p] = NEVER;
+        timer_latest[p] = NEVER;
       end
+      holdoff_unit = 0;
+      timer_running = 0;
+      revert_queued = 0;
+      reverts_open = 0;
+      reverts_due = 0;
+      reverts_started = 0;
       for (int g = 0; g < GROUP_SLOTS; g++) begin
         selector_now[g] = 0;
         selector_before[g] = 0;
@@ -521,6 +544,7 @@
       if (a >= REG_LABEL) return RESP_OKAY;
       if (a >= REG_LIST_HEAD && a < REG_LIST_HEAD + 16'h100) return RESP_OKAY;
       if (a >= REG_HOLDOFF && a < REG_HOLDOFF + 16'h100) return RESP_OKAY;
+      if (a == REG_HOLDOFF_UNIT) return (revision >= 2) ? RESP_OKAY : RESP_SLVERR;
       case (a)
         REG_WIN_BASE, REG_WIN_SIZE, REG_ERR_INJECT, REG_WALK_STATUS,
         REG_LABEL_CORRECTED, REG_LABEL_UNCORRECTABLE, REG_LABEL_ERROR_ADDR,
@@ -576,7 +600,14 @@
         write_selector_before = selector_before[group];
         write_selector_lo = selector_lo[group];
         write_selector_hi = selector_hi[group];
-        selector_change(group, !port_up[e.data[29:24]], cycle - 8, NEVER);
+        selector_change(group, !port_up[e.data[29:24]] || timer_running[e.data[29:24]], cycle - 8, NEVER);
+      end
+    endfunction
+
+    // A commit or a LIST_HEAD write restarts every revert that runs or is preempted
+    function void restart_reverts();
+      for (int port = 0; port < PORTS; port++) begin
+        if (reverts_open[port] && port_up[port]) revert_queued[port] = 1;
       end
     endfunction
 
@@ -603,6 +634,7 @@
             selector_hi[write_group] = 0;
           end else if (response == RESP_OKAY) begin
             selector_hi[write_group] = cycle;
+            restart_reverts();
             if (!port_up[group_table[write_group].data[29:24]])
               set_pending(int'(group_table[write_group].data[29:24]), cycle);
           end else begin
@@ -623,11 +655,25 @@
       if (a >= REG_LIST_HEAD && a < REG_LIST_HEAD + 16'h100) begin
         int port = int'((a - REG_LIST_HEAD) >> 2);
         list_head[port] = data & 32'h0001_03FF;
+        restart_reverts();
         if (!port_up[port]) set_pending(port, cycle);
         return;
       end
       if (a >= REG_HOLDOFF && a < REG_HOLDOFF + 16'h100) begin
-        if (revision >= 2) holdoff[int'((a - REG_HOLDOFF) >> 2)] = data & 32'hFFFF;
+        int port = int'((a - REG_HOLDOFF) >> 2);
+        if (revision < 2) return;
+        holdoff[port] = data & 32'hFF;
+
+        // Bit 8 ends a running timer at the write, which comes before its B response by up
+        // to 64 cycles more than other writes
+        if (data[8] && timer_running[port]) begin
+          timer_expiry[port] = cycle - 200;
+          timer_latest[port] = cycle;
+        end
+        return;
+      end
+      if (a == REG_HOLDOFF_UNIT) begin
+        set_holdoff_unit(data[3:0], cycle);
         return;
       end
       case (a)
@@ -701,6 +747,10 @@
         data = holdoff[int'((a - REG_HOLDOFF) >> 2)];
         return 1;
       end
+      if (a == REG_HOLDOFF_UNIT && revision >= 2) begin
+        data = {28'd0, holdoff_unit};
+        return 1;
+      end
       case (a)
         REG_ID: data = ID_VALUE;
         REG_REVISION: data = 32'(revision);
@@ -741,10 +791,64 @@
     function void port_event(int port, bit up, longint cycle);
       if (!up && port_up[port]) begin
         port_up[port] = 0;
+        timer_running[port] = 0;
+        revert_queued[port] = 0;
+        reverts_open[port] = 0;
         set_pending(port, cycle);
       end else if (up && !port_up[port]) begin
         port_up[port] = 1;
         pending[port] = 0;
+        if (revision >= 2) begin
+          longint unit = unit_cycles();
+          timer_running[port] = 1;
+          timer_start[port] = cycle;
+          timer_units[port] = int'(holdoff[port]);
+          timer_shortest[port] = unit;
+          timer_unit_writes[port] = 0;
+          timer_expiry[port] = cycle + unit * longint'(holdoff[port]);
+          timer_latest[port] = cycle + unit * longint'(holdoff[port] + 1) + 80;
+
+          // A hold-off of 0 has no running timer, and its revert is queued within 80 cycles
+          if (holdoff[port] == 0) begin
+            timer_running[port] = 0;
+            revert_queued[port] = 1;
+            timer_latest[port] = cycle + 80;
+            if (timer_latest[port] > reverts_due) reverts_due = timer_latest[port];
+          end
+        end
+      end
+    endfunction
+
+    function longint unit_cycles();
+      return longint'(64) << holdoff_unit;
+    endfunction
+
+    // A unit write may cut short or stretch the unit that each running timer is in. Every
+    // other unit is whole, and those after the write have the new length.
+    function void set_holdoff_unit(bit [3:0] unit, longint cycle);
+      longint old_length = unit_cycles();
+      longint new_length = longint'(64) << unit;
+      longint longer = (new_length > old_length) ? new_length : old_length;
+      holdoff_unit = unit;
+      for (int port = 0; port < PORTS; port++) begin
+        int whole;
+        if (!timer_running[port]) continue;
+        if (new_length < timer_shortest[port]) timer_shortest[port] = new_length;
+        timer_unit_writes[port]++;
+        whole = timer_units[port] - timer_unit_writes[port];
+        if (whole < 0) whole = 0;
+        timer_expiry[port] = timer_start[port] + timer_shortest[port] * longint'(whole);
+        timer_latest[port] = cycle + longer + new_length * longint'(timer_units[port]) + 80;
+      end
+    endfunction
+
+    function void expire_timers(longint cycle);
+      for (int port = 0; port < PORTS; port++) begin
+        if (timer_running[port] && timer_expiry[port] <= cycle) begin
+          timer_running[port] = 0;
+          revert_queued[port] = 1;
+          if (timer_latest[port] > reverts_due) reverts_due = timer_latest[port];
+        end
       end
     endfunction
 
@@ -788,29 +892,42 @@
       end
     endfunction
 
-    // Runs every pending walk, lowest port first, with their selector changes left open.
+    // Walks one list with its selector changes left open, setting each selector to value.
+    // Returns the number of groups whose selectors it sets.
+    function int walk_list(int port, bit value, longint from);
+      bit [1:0] cause;
+      int error_group;
+      bit unknown;
+      simulate_walk(port, cause, error_group, unknown);
+      if (unknown) problem = $sformatf("walk of port %0d reaches a group never written", port);
+      foreach (walk_groups[i]) selector_change(walk_groups[i], value, from - 8, NEVER);
+      if (cause != 0) begin
+        walk_error = 1;
+        walk_cause = cause;
+        walk_port = 6'(port);
+        walk_group = 10'(error_group);
+      end
+      walks_open = 1;
+      return walk_groups.size();
+    endfunction
+
+    // Runs every pending walk, lowest port first, then every queued revert in the same order.
     // Returns the number of groups whose selectors they set.
     function int run_walks(longint from);
       int total = 0;
       if (pending_from < from) from = pending_from;
       for (int port = 0; port < PORTS; port++) begin
-        bit [1:0] cause;
-        int error_group;
-        bit unknown;
         if (!pending[port]) continue;
         pending[port] = 0;
-        simulate_walk(port, cause, error_group, unknown);
-        if (unknown) problem = $sformatf("walk of port %0d reaches a group never written", port);
-        foreach (walk_groups[i]) selector_change(walk_groups[i], 1, from - 8, NEVER);
-        total += walk_groups.size();
-        if (cause != 0) begin
-          walk_error = 1;
-          walk_cause = cause;
-          walk_port = 6'(port);
-          walk_group = 10'(error_group);
-        end
+        total += walk_list(port, 1, from);
         walk_count++;
-        walks_open = 1;
+      end
+      for (int port = 0; port < PORTS; port++) begin
+        if (!revert_queued[port]) continue;
+        revert_queued[port] = 0;
+        total += walk_list(port, 0, from);
+        reverts_open[port] = 1;
+        reverts_started++;
       end
       pending_from = NEVER;
       return total;
@@ -820,6 +937,7 @@
       for (int g = 0; g < GROUP_SLOTS; g++)
         if (selector_hi[g] == NEVER) selector_hi[g] = cycle;
       walks_open = 0;
+      reverts_open = 0;
     endfunction
 
   endclass
diff -ruN a/tb/lfib_tb.sv b/tb/lfib_tb.sv
--- a/tb/lfib_tb.sv
+++ b/tb/lfib_tb.sv
@@ -641,6 +641,7 @@
 
   function automatic void start_walks(longint from);
     model.problem = "";
+    model.expire_timers(from);
     void'(model.run_walks(from));
     if (model.problem != "") fail(model.problem);
   endfunction
@@ -651,7 +652,11 @@
   task automatic wait_walks(int limit, output longint done);
     bit [31:0] status;
     bit [1:0] response;
-    longint start = cycle;
+    longint start;
+
+    // A revert can be queued some cycles after its hold-off ends, and busy is 0 until then
+    if (cycle < model.reverts_due) cycles(int'(model.reverts_due - cycle));
+    start = cycle;
     forever begin
       axi_read(REG_WALK_STATUS, status, response);
       if (response !== RESP_OKAY) fail("WALK_STATUS read failed");
@@ -710,9 +715,9 @@
     bit [31:0] value;
     bit [1:0] response;
     check_reg(REG_ID);
+    model.revision = 2;
     axi_read(REG_REVISION, value, response);
-    if (response !== RESP_OKAY || (value !== 1 && value !== 2)) fail($sformatf("REVISION reads %h", value));
-    else model.revision = int'(value);
+    if (response !== RESP_OKAY || value !== 2) fail($sformatf("REVISION reads %h, expected 2", value));
     axi_read(REG_NUM_GROUPS, value, response);
     if (response !== RESP_OKAY || value < 768 || value > 1024 || value % 32 != 0) begin
       fail($sformatf("NUM_GROUPS reads %h", value));
@@ -722,11 +727,11 @@
     $display("design revision %0d, %0d groups", model.revision, model.num_groups);
   endtask
 
-  // Revert walks of the final revision would undo selectors that these runs check,
-  // so their hold-off is set beyond the length of any run
+  // Revert walks would undo selectors that these runs check, so their hold-off is set
+  // beyond the length of any run
   task automatic hold_reverts(int ports[$]);
-    if (model.revision < 2) return;
-    foreach (ports[i]) write_reg(REG_HOLDOFF + 16'(4 * ports[i]), 32'hFFFF);
+    write_reg(REG_HOLDOFF_UNIT, 15);
+    foreach (ports[i]) write_reg(REG_HOLDOFF + 16'(4 * ports[i]), 32'hFF);
   endtask
 
   // WORKLOAD
@@ -740,6 +745,7 @@
     longint start;
     longint stop;
     real walk_rate;
+    real revert_rate;
     real lookup_rate;
 
     fork begin
@@ -803,6 +809,23 @@
       check_selectors();
       group_done("selectors set by group writes");
     end join
+
+    // Port 33 comes back with a hold-off of 0, so its revert is timed like the down walk
+    fork begin
+      lanes(LANE_RANDOM, LANE_RANDOM);
+      write_reg(REG_HOLDOFF + 16'(4 * port), 0);
+      cycles(20);
+      send_event(port, 1, accepted);
+      start_walks(accepted);
+      wait_walks(20000, done);
+      revert_rate = real'(done - accepted) / real'(groups.size());
+      drain();
+      $display("FIGURE revert_walk_cycles_per_group %0.3f", revert_rate);
+      if (revert_rate > 6.0) fail($sformatf("revert took %0.2f cycles a group with both lanes full", revert_rate));
+      check_selectors();
+      check_walk_registers();
+      group_done("revert walk under traffic");
+    end join
   endtask
 
   // WALK WITH IDLE LANES
@@ -1497,7 +1520,7 @@
   endtask
 
   task automatic test_axi();
-    bit [15:0] unmapped[$] = '{16'h001C, 16'h002C, 16'h003C, 16'h0054, 16'h0100, 16'h0500, 16'h0900, 16'h1000, 16'h3FFC,
+    bit [15:0] unmapped[$] = '{16'h001C, 16'h002C, 16'h003C, 16'h0058, 16'h0100, 16'h0500, 16'h0900, 16'h1000, 16'h3FFC,
                                REG_SELECTOR + 16'(model.num_groups / 8), 16'h07FC};
     bit [15:0] read_only[$] = '{REG_ID, REG_REVISION, REG_PORT_STATE, REG_PORT_STATE + 16'd4, REG_PENDING,
                                 REG_PENDING + 16'd4, REG_NUM_GROUPS, REG_SELECTOR, REG_SELECTOR + 16'h14, REG_WALK_COUNT};
@@ -1518,6 +1541,8 @@
         check_reg(REG_WIN_SIZE);
         write_reg(REG_ERR_INJECT, patterns[i]);
         check_reg(REG_ERR_INJECT);
+        write_reg(REG_HOLDOFF_UNIT, patterns[i]);
+        check_reg(REG_HOLDOFF_UNIT);
       end
       write_reg(REG_ERR_INJECT, 0);
       for (int port = 0; port < 64; port++) write_reg(REG_LIST_HEAD + 16'(4 * port), (port % 8 == 0) ? 32'hFFFF_FFFF : $urandom);
@@ -1539,6 +1564,10 @@
       write_strobe(REG_ERR_INJECT, $urandom, 4'b0000);
       write_strobe(label_addr(3), $urandom, 4'b1110);
       write_strobe(group_addr(410, 1), $urandom, 4'b0011);
+      write_strobe(REG_HOLDOFF_UNIT, 32'h0000_0005, 4'b0001);
+      write_strobe(REG_HOLDOFF + 16'd8, 32'h0000_0055, 4'b0001);
+      check_reg(REG_HOLDOFF_UNIT);
+      check_reg(REG_HOLDOFF + 16'd8);
       check_reg(REG_WIN_BASE);
       check_reg(REG_WIN_SIZE);
       check_reg(REG_ERR_INJECT);
@@ -2019,8 +2048,10 @@
       selector_bit(213, 1);
       write_reg(REG_LIST_HEAD + 16'(4 * 15), 221);
       write_reg(REG_LIST_HEAD + 16'(4 * 16), 233);
+
+      // The timer of port 16 runs, so the commit puts group 233 on its backup
       write_group(233, random_group(16, 0, 1));
-      selector_bit(233, 0);
+      selector_bit(233, 1);
       expect_reg(REG_PENDING, port_bits('{3, 5, 9, 14, 15}));
       group_done("list edits while the walker is held");
     end join
@@ -2075,6 +2106,760 @@
     end join
   endtask
 
+  // REVERTIVE SWITCHBACK
+  task automatic read_at(bit [15:0] address, output bit [31:0] data, output longint done);
+    bit [1:0] response;
+    int id = bench.issue_read(address, 0);
+    await(id);
+    bench.take(id, response, data, done);
+    if (response !== RESP_OKAY) fail($sformatf("read %h answered %b", address, response));
+  endtask
+
+  // Reads answered before the timer runs out must find the selectors and WALK_STATUS as
+  // they were. A timer alone is no walk, so busy stays 0.
+  task automatic watch_hold_off(int word, longint watch_end, longint expiry);
+    bit [31:0] value;
+    longint done;
+    while (cycle < watch_end) begin
+      read_at(REG_SELECTOR + 16'(4 * word), value, done);
+      if (done < expiry && value !== model.selector_word(word))
+        fail($sformatf("selector word %0d reads %h %0d cycles before the hold-off ends, expected %h",
+                       word, value, expiry - done, model.selector_word(word)));
+      read_at(REG_WALK_STATUS, value, done);
+      if (done < expiry && value !== model.walk_status())
+        fail($sformatf("WALK_STATUS reads %h while only a hold-off timer runs, expected %h", value, model.walk_status()));
+    end
+  endtask
+
+  // Lookups may see the revert from the earliest expiry on. From the latest one WALK_STATUS
+  // must read busy until the revert has ended, which the selectors then show.
+  task automatic await_revert(longint expiry, longint latest, int groups, output longint done);
+    if (cycle < expiry - 4) cycles(int'(expiry - 4 - cycle));
+    start_walks(expiry);
+    if (cycle < latest) cycles(int'(latest - cycle));
+    wait_walks(4 * groups + 500, done);
+    if (done - latest > 4 * groups + 100)
+      fail($sformatf("revert of %0d groups ended %0d cycles after its hold-off", groups, done - latest));
+  endtask
+
+  task automatic await_port_revert(int port, int groups, output longint done);
+    await_revert(model.timer_expiry[port], model.timer_latest[port], groups, done);
+  endtask
+
+  // Each list's first group turns when its walk starts and its last group when the walk
+  // ends. No walk may start before the one ranked ahead of it has ended.
+  task automatic watch_order(int word, int firsts[$], int lasts[$], bit downs[$], int ports[$], int limit);
+    bit [31:0] value;
+    longint done;
+    longint start = cycle;
+    bit ended;
+    do begin
+      read_at(REG_SELECTOR + 16'(4 * word), value, done);
+      ended = 1;
+      for (int k = 0; k < firsts.size(); k++) begin
+        if (value[lasts[k] % 32] != downs[k]) ended = 0;
+        if (k > 0 && value[firsts[k] % 32] == downs[k] && value[lasts[k - 1] % 32] != downs[k - 1])
+          fail($sformatf("selector word %0d reads %h: walk of port %0d started before that of port %0d ended",
+                         word, value, ports[k], ports[k - 1]));
+      end
+      if (cycle - start > limit) begin
+        fail($sformatf("walks of ports %p not ended after %0d cycles", ports, limit));
+        break;
+      end
+    end while (!ended);
+  endtask
+
+  // Reads of the selectors of one-group lists, one list a port. A group must stay on its
+  // backup in every read answered before its port's timer can run out, and be back on its
+  // primary in every read taken after the latest expiry and the reverts queued with it.
+  task automatic watch_timers(int first_word, longint watch_end, int slack);
+    bit [31:0] value;
+    longint done;
+    longint issued;
+    while (cycle < watch_end) begin
+      for (int word = 0; word < 2; word++) begin
+        issued = cycle;
+        read_at(REG_SELECTOR + 16'(4 * (first_word + word)), value, done);
+        for (int i = 0; i < 32; i++) begin
+          int port = 32 * word + i;
+          if (!model.timer_running[port]) continue;
+          if (done < model.timer_expiry[port] && value[i] !== 1'b1)
+            fail($sformatf("selector of port %0d back on its primary %0d cycles before its hold-off ends",
+                           port, model.timer_expiry[port] - done));
+          if (issued > model.timer_latest[port] + slack && value[i] !== 1'b0)
+            fail($sformatf("selector of port %0d still on its backup %0d cycles after its hold-off ends",
+                           port, issued - model.timer_latest[port]));
+        end
+      end
+    end
+  endtask
+
+  // Polls WALK_STATUS, which must not read busy before watch_end
+  task automatic watch_idle(longint watch_end);
+    bit [31:0] value;
+    longint done;
+    while (cycle < watch_end) begin
+      read_at(REG_WALK_STATUS, value, done);
+      if (value[0] !== 1'b0) begin
+        fail($sformatf("WALK_STATUS reads %h with no walk or revert due", value));
+        break;
+      end
+    end
+  endtask
+
+  task automatic test_revert();
+    bit [19:0] base = 20'h0A000;
+    int list5[$] = '{452};
+    int list6[$] = '{454, 439};
+    int list7[$] = '{417, 419, 421, 423, 416, 425, 427, 429, 431, 433, 435, 437};
+    int list8[$] = '{456, 457, 458, 459, 460, 461};
+    int list9[$] = '{464, 465, 466, 467, 468, 469, 470, 471};
+    int list13[$];
+    int list20[$] = '{481, 483, 485, 487, 489, 480, 491, 493, 482, 495};
+    int list21[$] = '{497, 499, 501};
+    int list22[$];
+    int list23[$] = '{705, 706, 707};
+    int lookups[$] = '{448, 464, 466, 468, 471, 352, 415, 417, 416, 437, 456, 461, 483, 497, 600, 704, 705, 736, 745};
+    int order_ports[$] = '{42, 44, 41, 43, 45};
+    bit order_downs[$] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
+    int firsts[$];
+    int lasts[$];
+    bit [56:0] entry;
+    bit [31:0] value;
+    bit [1:0] response;
+    longint accepted;
+    longint up_at;
+    longint done;
+    longint start;
+    real rate;
+
+    fork begin
+      cycle_limit = 250000;
+      for (int g = 352; g < 416; g++) list13.push_back(g);
+      for (int g = 512; g < 671; g++) list22.push_back(g);
+      list22.push_back(704);
+      post_write(REG_WIN_BASE, {12'd0, base});
+      post_write(REG_WIN_SIZE, lookups.size());
+      post_group(448, random_group(50, 0, 1));
+      build_list(5, list5);
+      build_list(6, list6);
+      build_list(7, list7);
+      build_list(8, list8);
+      build_list(9, list9);
+      build_list(13, list13);
+      build_list(20, list20);
+      build_list(21, list21);
+      build_list(22, list22);
+      build_list(23, list23);
+
+      // Lists of the order check, each with its first and last group in selector word 23
+      foreach (order_ports[k]) begin
+        int groups[$];
+        firsts.push_back(736 + 2 * k);
+        lasts.push_back(737 + 2 * k);
+        groups.push_back(firsts[k]);
+        for (int g = 200 + 14 * k; g < 214 + 14 * k; g++) groups.push_back(g);
+        groups.push_back(lasts[k]);
+        build_list(order_ports[k], groups);
+      end
+      foreach (lookups[i]) post_write(label_addr(i), label_entry(1'b1, 20'(8000 + i), 1'b0, 10'(lookups[i])));
+      flush_posted();
+      group_done("revert setup");
+    end join
+
+    // Hold-off registers
+    fork begin
+      check_reg(REG_REVISION);
+      check_reg(REG_HOLDOFF_UNIT);
+      write_reg(REG_HOLDOFF_UNIT, 32'hFFFF_FFFF);
+      check_reg(REG_HOLDOFF_UNIT);
+      write_reg(REG_HOLDOFF_UNIT, 32'h5A5A_5A5A);
+      check_reg(REG_HOLDOFF_UNIT);
+      write_strobe(REG_HOLDOFF_UNIT, 32'h0000_0003, 4'b0111);
+      check_reg(REG_HOLDOFF_UNIT);
+      write_reg(REG_HOLDOFF_UNIT, 0);
+      check_reg(REG_HOLDOFF_UNIT);
+      write_reg(REG_HOLDOFF + 16'd252, 32'hFFFF_FFFF);
+      check_reg(REG_HOLDOFF + 16'd252);
+      write_strobe(REG_HOLDOFF + 16'd252, 32'h0000_0011, 4'b1110);
+      check_reg(REG_HOLDOFF + 16'd252);
+      write_reg(REG_HOLDOFF + 16'd4, $urandom);
+      check_reg(REG_HOLDOFF + 16'd4);
+      write_reg(REG_HOLDOFF + 16'd4, 0);
+      check_reg(REG_HOLDOFF + 16'd4);
+      hold_reverts('{5, 6, 12});
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 4);
+      for (int p = 0; p < 64; p++) check_reg(REG_HOLDOFF + 16'(4 * p));
+      group_done("hold-off registers");
+    end join
+
+    // Group 468 is on the list of port 9 but belongs to port 12, which stays down. The
+    // revert of port 9 must leave it on its backup.
+    fork begin
+      send_event(12, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      entry = model.group_table[468].data;
+      entry[29:24] = 12;
+      write_group(468, entry);
+      start_walks(cycle);
+      wait_walks(500, done);
+      send_event(9, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      check_selectors();
+
+      // A down event before the end of the hold-off cancels the timer. The next up starts a
+      // new one, which a second up event leaves alone.
+      write_reg(REG_HOLDOFF_UNIT, 0);
+      pool_window(base, lookups.size());
+      same_percent = 20;
+      density = 60;
+      lanes(LANE_RANDOM, LANE_RANDOM);
+      send_event(9, 1, up_at);
+      watch_hold_off(14, up_at + 100, model.timer_expiry[9]);
+      send_event(9, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      send_event(9, 1, up_at);
+      watch_hold_off(14, up_at + 120, model.timer_expiry[9]);
+      send_event(9, 1, accepted);
+      watch_hold_off(14, up_at + 232, model.timer_expiry[9]);
+      await_port_revert(9, list9.size(), done);
+      check_selectors();
+      check_walk_registers();
+      drain();
+
+      // Ports 5 and 6 come up in the checks below with a hold-off of 255, which must outlast
+      // the run, so the unit goes back to its longest
+      write_reg(REG_HOLDOFF_UNIT, 15);
+      group_done("revert after the hold-off");
+    end join
+
+    // Hold-off of 0
+    fork begin
+      send_event(13, 0, accepted);
+      start_walks(accepted);
+      wait_walks(8 * list13.size() + 500, done);
+      write_reg(REG_HOLDOFF + 16'(4 * 13), 0);
+      write_reg(REG_HOLDOFF + 16'(4 * 14), 7);
+      send_event(13, 1, accepted);
+      start_walks(accepted);
+      wait_walks(8 * list13.size() + 500, done);
+      rate = real'(done - accepted) / real'(list13.size());
+      $display("FIGURE revert_idle_cycles_per_group %0.3f", rate);
+      if (done - accepted > 4 * list13.size() + 64)
+        fail($sformatf("idle revert of %0d groups took %0d cycles", list13.size(), done - accepted));
+      check_selectors();
+      check_walk_registers();
+      group_done("revert at once with a hold-off of 0");
+    end join
+
+    // The down event is offered one cycle later each time, so that it meets every step of
+    // the revert. Nothing may stay on its primary while the port is down.
+    fork begin
+      send_event(8, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      for (int offset = 0; offset < 24; offset++) begin
+        send_event(8, 1, accepted);
+        start_walks(accepted);
+        cycles(offset);
+        offer_event(8, 0, accepted);
+        start_walks(accepted);
+        wait_walks(500, done);
+        check_reg(REG_SELECTOR + 16'(4 * 14));
+      end
+      check_walk_registers();
+      group_done("down event at every step of a revert");
+    end join
+
+    // The same sweep with the down event on port 6, whose walk preempts the revert of port 8
+    // at every step. The revert must still restore every group.
+    fork begin
+      for (int offset = 0; offset < 24; offset++) begin
+        send_event(8, 1, accepted);
+        start_walks(accepted);
+        cycles(offset);
+        offer_event(6, 0, accepted);
+        start_walks(accepted);
+        wait_walks(500, done);
+        check_reg(REG_SELECTOR + 16'(4 * 13));
+        check_reg(REG_SELECTOR + 16'(4 * 14));
+        event_burst('{8, 6}, '{1'b0, 1'b1});
+        start_walks(cycle);
+        wait_walks(500, done);
+      end
+      check_walk_registers();
+      group_done("down walk at every step of a revert");
+    end join
+
+    // Both lanes on group 448 hold group bank 0. A revert of port 7 is cancelled by its
+    // own down event while it runs, while a down walk has preempted it, and while it waits
+    // behind a down walk.
+    fork begin
+      send_event(7, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      hot_label[0] = base;
+      hot_label[1] = base;
+
+      // Running
+      lanes(LANE_HOT, LANE_HOT);
+      cycles(10);
+      send_event(7, 1, accepted);
+      start_walks(accepted);
+      cycles(120);
+      axi_read(REG_WALK_STATUS, value, response);
+      if (value[0] !== 1'b1) fail("WALK_STATUS not busy while a revert is held");
+      selector_bit(423, 0);
+      selector_bit(416, 1);
+      send_event(7, 0, accepted);
+      start_walks(accepted);
+      cycles(60);
+      lanes(LANE_IDLE, LANE_IDLE);
+      wait_walks(1000, done);
+      check_reg(REG_SELECTOR + 16'(4 * 13));
+
+      // Preempted by port 6
+      lanes(LANE_HOT, LANE_HOT);
+      cycles(10);
+      event_burst('{7, 6}, '{1'b1, 1'b0});
+      start_walks(cycle);
+      cycles(60);
+      selector_bit(423, 1);
+      send_event(7, 0, accepted);
+      start_walks(accepted);
+      cycles(60);
+      lanes(LANE_IDLE, LANE_IDLE);
+      wait_walks(1000, done);
+      check_reg(REG_SELECTOR + 16'(4 * 13));
+      check_reg(REG_SELECTOR + 16'(4 * 14));
+
+      // Queued behind port 5
+      lanes(LANE_HOT, LANE_HOT);
+      cycles(10);
+      send_event(5, 0, accepted);
+      start_walks(accepted);
+      cycles(20);
+      send_event(7, 1, accepted);
+      start_walks(accepted);
+      cycles(40);
+      selector_bit(417, 1);
+      send_event(7, 0, accepted);
+      start_walks(accepted);
+      cycles(20);
+      lanes(LANE_IDLE, LANE_IDLE);
+      wait_walks(1000, done);
+      event_burst('{5, 6}, '{1'b1, 1'b1});
+      check_selectors();
+      check_walk_registers();
+      group_done("revert cancelled while running, preempted and queued");
+    end join
+
+    // While the revert of port 20 is held at group 480, port 21 goes down and the first
+    // group of the list, already restored, is made uncorrectable in both copies. The commit
+    // restarts the preempted revert from its list head, so it must end there with an error.
+    fork begin
+      send_event(20, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      lanes(LANE_HOT, LANE_HOT);
+      cycles(10);
+      send_event(20, 1, accepted);
+      start_walks(accepted);
+      cycles(120);
+      selector_bit(489, 0);
+      selector_bit(480, 1);
+      send_event(21, 0, accepted);
+      start_walks(accepted);
+      cycles(40);
+      write_reg(REG_ERR_INJECT, inject_word(3, 50, 2'b00));
+      write_group(481, model.group_table[481].data);
+      start_walks(cycle);
+
+      // The restarted revert ends at group 481, so the groups from 480 on stay on their backup
+      foreach (list20[i]) if (i >= 5) model.selector_change(list20[i], 1'b1, cycle, NEVER);
+      axi_read(REG_WALK_STATUS, value, response);
+      if (value[0] !== 1'b1) fail("WALK_STATUS not busy while a preempted revert waits");
+      lanes(LANE_IDLE, LANE_IDLE);
+      wait_walks(1000, done);
+      check_selectors();
+      check_walk_registers();
+      write_reg(REG_WALK_STATUS, 32'h0000_0002);
+      group_done("commit restarts a preempted revert");
+    end join
+
+    // Group 704 ends the 160-group list of port 22, and groups 705 to 707 make up the list
+    // of port 23, all in one selector word
+    fork begin
+      send_event(22, 0, accepted);
+      start_walks(accepted);
+      wait_walks(8 * list22.size() + 500, done);
+      send_event(22, 1, accepted);
+      start_walks(accepted);
+      cycles(140);
+      send_event(23, 0, accepted);
+      start_walks(accepted);
+      start = cycle;
+      do begin
+        read_at(REG_SELECTOR + 16'(4 * 22), value, done);
+        if (cycle - start > 8 * list22.size()) begin
+          fail("down walk of port 23 not seen");
+          break;
+        end
+      end while (value[3:1] != 3'b111);
+      if (value[0] !== 1'b1) fail("down walk of port 23 ended after the revert of port 22, which it should have preempted");
+      wait_walks(8 * list22.size() + 500, done);
+      check_selectors();
+      check_walk_registers();
+      group_done("down walk preempts a revert");
+    end join
+
+    // Port 23 flapping
+    fork begin
+      send_event(22, 0, accepted);
+      start_walks(accepted);
+      wait_walks(8 * list22.size() + 500, done);
+      send_event(22, 1, up_at);
+      start_walks(up_at);
+      for (int flap = 0; flap < 6; flap++) begin
+        cycles(30);
+        send_event(23, flap % 2 == 0, accepted);
+        start_walks(accepted);
+      end
+      wait_walks(8 * list22.size() + 1000, done);
+      $display("revert of %0d groups with port 23 flapping took %0d cycles", list22.size(), done - up_at);
+      check_selectors();
+      check_walk_registers();
+      group_done("revert with another port flapping");
+    end join
+
+    // With the walker held by the down walk of port 5, three reverts and two down walks
+    // queue up. Down walks go first, then reverts, each kind lowest port first.
+    fork begin
+      event_burst('{41, 43, 45}, '{1'b0, 1'b0, 1'b0});
+      start_walks(cycle);
+      wait_walks(1000, done);
+      lanes(LANE_HOT, LANE_HOT);
+      cycles(10);
+      send_event(5, 0, accepted);
+      start_walks(accepted);
+      cycles(20);
+      event_burst('{45, 41, 43, 44, 42}, '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0});
+      start_walks(cycle);
+      cycles(90);
+      axi_read(REG_WALK_STATUS, value, response);
+      if (value[0] !== 1'b1) fail("WALK_STATUS not busy with walks and reverts queued");
+      selector_bit(firsts[2], 1);
+      lanes(LANE_IDLE, LANE_IDLE);
+      watch_order(23, firsts, lasts, order_downs, order_ports, 3000);
+      wait_walks(1000, done);
+      check_selectors();
+      check_walk_registers();
+      group_done("pending walks and reverts in port order");
+    end join
+
+    // A revert ends with an error as a down walk does. The revert of port 7, held and then
+    // preempted by port 6, meets group 429, which is damaged meanwhile.
+    fork begin
+      send_event(20, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      check_walk_registers();
+      write_reg(REG_WALK_STATUS, 32'h0000_0002);
+      send_event(20, 1, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      check_walk_registers();
+      write_reg(REG_WALK_STATUS, 32'h0000_0002);
+
+      lanes(LANE_HOT, LANE_HOT);
+      cycles(10);
+      send_event(7, 1, up_at);
+      cycles(120);
+      send_event(6, 0, accepted);
+      cycles(20);
+      write_reg(REG_ERR_INJECT, inject_word(9, 44, 2'b00));
+      write_group(429, model.group_table[429].data);
+      start_walks(up_at);
+      lanes(LANE_IDLE, LANE_IDLE);
+      wait_walks(1000, done);
+      check_selectors();
+      check_walk_registers();
+      write_reg(REG_WALK_STATUS, 32'h0000_0002);
+      group_done("revert ending with an error");
+    end join
+
+    // Longer units, and a hold-off with its top bit set. The hold-off written as 0 while
+    // the timer runs must not shorten it.
+    fork begin
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 2);
+      write_reg(REG_HOLDOFF_UNIT, 3);
+      send_event(9, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      send_event(9, 1, up_at);
+      watch_hold_off(14, up_at + 150, model.timer_expiry[9]);
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 0);
+      watch_hold_off(14, model.timer_expiry[9] - 16, model.timer_expiry[9]);
+      await_port_revert(9, list9.size(), done);
+      check_selectors();
+      check_walk_registers();
+
+      write_reg(REG_HOLDOFF_UNIT, 0);
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 32'h0000_0181);
+      check_reg(REG_HOLDOFF + 16'(4 * 9));
+      send_event(9, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      send_event(9, 1, up_at);
+      watch_hold_off(14, model.timer_expiry[9] - 16, model.timer_expiry[9]);
+      await_port_revert(9, list9.size(), done);
+      check_selectors();
+      check_walk_registers();
+      group_done("revert after 2 units of 512 cycles and 129 units of 64");
+    end join
+
+    // HOLDOFF_UNIT is written while the timer of port 9 runs, at three points of its
+    // units. The current unit may change length, but the timer must still run out.
+    fork begin
+      int offsets[$] = '{300, 700, 950};
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 2);
+      foreach (offsets[k]) begin
+        write_reg(REG_HOLDOFF_UNIT, 3);
+        send_event(9, 0, accepted);
+        start_walks(accepted);
+        wait_walks(500, done);
+        send_event(9, 1, up_at);
+        watch_hold_off(14, up_at + offsets[k], model.timer_expiry[9]);
+        write_reg(REG_HOLDOFF_UNIT, 0);
+        await_port_revert(9, list9.size(), done);
+        check_selectors();
+        check_walk_registers();
+      end
+
+      // The unit write that comes just before the up event carries 0 in every bit
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 3);
+      send_event(9, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      write_reg(REG_HOLDOFF_UNIT, 0);
+      send_event(9, 1, up_at);
+      watch_hold_off(14, up_at + 100, model.timer_expiry[9]);
+      write_reg(REG_HOLDOFF_UNIT, 3);
+      watch_hold_off(14, up_at + 200, model.timer_expiry[9]);
+      await_port_revert(9, list9.size(), done);
+      check_selectors();
+      check_walk_registers();
+      group_done("hold-off unit written while a timer runs");
+    end join
+
+    // A commit under a running timer puts its group on the backup, as if the port were still
+    // down. Bit 8 of HOLDOFF then ends the timer at once and is not stored.
+    fork begin
+      bit [31:0] count_before;
+      write_reg(REG_HOLDOFF_UNIT, 0);
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 100);
+      send_event(9, 0, accepted);
+      start_walks(accepted);
+      wait_walks(500, done);
+      send_event(9, 1, up_at);
+      write_group(464, model.group_table[464].data);
+      start_walks(cycle);
+      wait_walks(500, done);
+      check_selectors();
+      write_reg(REG_HOLDOFF + 16'(4 * 9), 32'h0000_0107);
+      check_reg(REG_HOLDOFF + 16'(4 * 9));
+      start_walks(model.timer_expiry[9]);
+      wait_walks(500, done);
+      check_selectors();
+      check_walk_registers();
+
+      // With no timer running, bit 8 does nothing. Port 22 is up with its 160-group list, so
+      // a revert started by mistake would keep WALK_STATUS busy through the watch.
+      axi_read(REG_WALK_COUNT, count_before, response);
+      write_reg(REG_HOLDOFF + 16'(4 * 22), 32'h0000_0100);
+      check_reg(REG_HOLDOFF + 16'(4 * 22));
+      watch_idle(cycle + 200);
+      axi_read(REG_WALK_COUNT, value, response);
+      if (value !== count_before) fail($sformatf("WALK_COUNT went from %0d to %0d after bit 8 with no timer", count_before, value));
+      check_selectors();
+      group_done("commit under a running timer, and bit 8 of HOLDOFF");
+    end join
+
+    // The revert of port 21 is queued while that of port 22 runs, and port 23 then preempts
+    // port 22. Port 22 must resume and end before port 21 starts, although 21 is the lower
+    // port. Group 497 starts the list of port 21, which is down, and group 704 ends that
+    // of port 22. Port 23 comes up first, as it is left down by the flapping check.
+    fork begin
+      bit [31:0] word15;
+      bit [31:0] word22;
+      send_event(23, 1, accepted);
+      start_walks(accepted);
+      send_event(22, 0, accepted);
+      start_walks(accepted);
+      wait_walks(8 * list22.size() + 500, done);
+      selector_bit(497, 1);
+      send_event(22, 1, accepted);
+      start_walks(accepted);
+      cycles(140);
+      send_event(21, 1, accepted);
+      start_walks(accepted);
+      cycles(120);
+      send_event(23, 0, accepted);
+      start_walks(accepted);
+      start = cycle;
+      do begin
+        read_at(REG_SELECTOR + 16'(4 * 15), word15, done);
+        read_at(REG_SELECTOR + 16'(4 * 22), word22, done);
+        if (word15[17] == 1'b0 && word22[0] == 1'b1)
+          fail($sformatf("revert of port 21 started before the preempted revert of port 22 ended (%h %h)", word15, word22));
+        if (cycle - start > 8 * list22.size()) begin
+          fail("reverts of ports 21 and 22 not ended");
+          break;
+        end
+      end while (word15[17] != 1'b0 || word22[0] != 1'b0);
+      wait_walks(8 * list22.size() + 500, done);
+      check_selectors();
+      check_walk_registers();
+      group_done("preempted revert resumes before a lower port's revert");
+    end join
+
+    // Every port gets a one-group list and a hold-off of 0 to 3 units. All ports go down
+    // at once and come up in eight bursts of eight, about 53 cycles apart, so that the
+    // timers start at many phases of the unit. The selectors are watched from the first
+    // burst on.
+    fork begin
+      int all_ports[$];
+      bit all_downs[$];
+      longint last_expiry = 0;
+      for (int p = 0; p < 64; p++) begin
+        all_ports.push_back(p);
+        all_downs.push_back(1'b0);
+        post_group(128 + p, random_group(p, 0, 1));
+        post_write(REG_LIST_HEAD + 16'(4 * p), 128 + p);
+      end
+
+      // The last hold-off written is 0, after the others
+      for (int p = 63; p >= 0; p--) post_write(REG_HOLDOFF + 16'(4 * p), p % 4);
+      flush_posted();
+      start_walks(cycle);
+      wait_walks(2000, done);
+      for (int unit = 0; unit < 3; unit++) begin
+        longint last_latest = 0;
+        last_expiry = 0;
+        write_reg(REG_HOLDOFF_UNIT, unit);
+        event_burst(all_ports, all_downs);
+        start_walks(cycle);
+        wait_walks(2000, done);
+        check_selectors();
+        for (int burst = 0; burst < 8; burst++) begin
+          int ports[$];
+          bit ups[$];
+          for (int p = 8 * burst; p < 8 * burst + 8; p++) begin
+            ports.push_back(p);
+            ups.push_back(1'b1);
+          end
+          event_burst(ports, ups);
+          start_walks(cycle);
+          watch_timers(4, cycle + 45, 300);
+        end
+        foreach (all_ports[p]) begin
+          if (!model.timer_running[p]) continue;
+          if (model.timer_expiry[p] > last_expiry) last_expiry = model.timer_expiry[p];
+          if (model.timer_latest[p] > last_latest) last_latest = model.timer_latest[p];
+        end
+        watch_timers(4, last_latest + 400, 300);
+        start_walks(last_expiry);
+        wait_walks(1000, done);
+        check_selectors();
+        check_walk_registers();
+      end
+      group_done("hold-off timers of every port in units of 64, 128 and 256 cycles");
+    end join
+
+    // Every port comes up, goes down 64 cycles later, before its timer may run out, and
+    // comes up again 194 to 325 cycles after the first up event, one cycle later at each
+    // step. The events go in port order in consecutive cycles, and steps start 640 cycles
+    // apart, a whole number of units, so every port meets every phase of the unit. No
+    // selector may return to its primary before the second timer can run out.
+    fork begin
+      int all_ports[$];
+      bit all_downs[$];
+      bit all_ups[$];
+      longint period_start;
+      longint step_start;
+      for (int p = 0; p < 64; p++) begin
+        all_ports.push_back(p);
+        all_downs.push_back(1'b0);
+        all_ups.push_back(1'b1);
+        post_write(REG_HOLDOFF + 16'(4 * p), 3);
+      end
+      flush_posted();
+      write_reg(REG_HOLDOFF_UNIT, 0);
+      event_burst(all_ports, all_downs);
+      start_walks(cycle);
+      wait_walks(2000, done);
+      check_selectors();
+      settle();
+      period_start = cycle + 64;
+      for (int offset = 0; offset < 132; offset++) begin
+        if (cycle > period_start) fail($sformatf("re-arm step %0d starts %0d cycles late", offset, cycle - period_start));
+        else cycles(int'(period_start - cycle));
+        step_start = cycle;
+        period_start += 640;
+        event_burst(all_ports, all_ups);
+        start_walks(cycle);
+        event_burst(all_ports, all_downs);
+        start_walks(cycle);
+        cycles(int'(step_start + 194 + offset - cycle));
+        event_burst(all_ports, all_ups);
+        start_walks(cycle);
+        watch_timers(4, step_start + 194 + offset + 180, 300);
+        event_burst(all_ports, all_downs);
+        start_walks(cycle);
+      end
+      wait_walks(2000, done);
+
+      // How many down walks run before the next up events clear them is up to the walker,
+      // so the model takes WALK_COUNT from the design here
+      axi_read(REG_WALK_COUNT, value, response);
+      model.walk_count = value[15:0];
+      check_selectors();
+      check_walk_registers();
+      group_done("old counts of ports that went down and up again");
+    end join
+
+    // The timer of port 22 is running when rst_n comes. Its list is set again after the
+    // reset, so that a timer left running would show as a long revert.
+    fork begin
+      write_reg(REG_HOLDOFF_UNIT, 1);
+      write_reg(REG_HOLDOFF + 16'(4 * 22), 8);
+      write_reg(REG_HOLDOFF + 16'd120, 32'h0000_BEEF);
+      check_reg(REG_HOLDOFF + 16'd120);
+      check_reg(REG_HOLDOFF_UNIT);
+      post_write(REG_LIST_HEAD + 16'(4 * 22), 512);
+      flush_posted();
+      send_event(22, 0, accepted);
+      start_walks(accepted);
+      wait_walks(8 * list22.size() + 500, done);
+      send_event(22, 1, up_at);
+      cycles(100);
+      settle();
+      pulse_core_reset(4);
+      check_reg(REG_HOLDOFF + 16'd120);
+      check_reg(REG_HOLDOFF + 16'(4 * 22));
+      check_reg(REG_HOLDOFF_UNIT);
+      check_reg(REG_REVISION);
+      post_write(REG_LIST_HEAD + 16'(4 * 22), 512);
+      flush_posted();
+      watch_idle(up_at + 128 * 9 + 80 + 200);
+      check_walk_registers();
+      group_done("hold-off registers and timers after rst_n");
+    end join
+  endtask
+
   // HEADER VECTOR THROUGH BOTH RESETS
   task automatic test_hv();
     for (int i = 0; i < 64; i++) pool.push_back(20'($urandom));
@@ -2180,7 +2965,7 @@
     group_done("identification");
 
     started = 1;
-    if (!(test_name inside {"workload", "walk_idle", "skew", "coherence", "lists", "ecc", "punt", "axi", "reset_core", "reset_axi", "events", "hv"})) begin
+    if (!(test_name inside {"workload", "walk_idle", "skew", "coherence", "lists", "ecc", "punt", "axi", "reset_core", "reset_axi", "events", "revert"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2273,6 +3058,7 @@
     wait (started);
     if (test_name == "reset_axi") begin
       test_reset_axi();
+      test_hv();
       end_run();
     end
   end
@@ -2287,8 +3073,8 @@
 
   initial begin
     wait (started);
-    if (test_name == "hv") begin
-      test_hv();
+    if (test_name == "revert") begin
+      test_revert();
       end_run();
     end
   end
diff -ruN a/tb/lfib_tb_pkg.sv b/tb/lfib_tb_pkg.sv
--- a/tb/lfib_tb_pkg.sv
+++ b/tb/lfib_tb_pkg.sv
@@ -54,6 +54,7 @@
     bit [31:0] read_want[int];
     bit [1:0] read_want_response[int];
     bit read_exact[int];
+    int read_slack[int];  // how far above the expected value a read may be
 
     function new(lfib_model model);
       this.model = model;
@@ -159,6 +160,10 @@
       bit [15:0] address = read_address[id];
       if (response === RESP_DROPPED) begin
         fail($sformatf("read of %h dropped", address));
+      end else if (read_exact[id] && read_slack[id] > 0) begin
+        if (response !== read_want_response[id] || data < read_want[id] || data > read_want[id] + read_slack[id])
+          fail($sformatf("read %h: %h response %b, expected %h to %h response %b", address, data, response,
+                         read_want[id], read_want[id] + read_slack[id], read_want_response[id]));
       end else if (read_exact[id]) begin
         if (response !== read_want_response[id] || data !== read_want[id])
           fail($sformatf("read %h: %h response %b, expected %h response %b",
@@ -171,6 +176,7 @@
       read_want.delete(id);
       read_want_response.delete(id);
       read_exact.delete(id);
+      read_slack.delete(id);
     endfunction
 
     // Reads checked when their answer comes, against the model as it is now
@@ -182,6 +188,7 @@
       read_exact[id] = model.read_expect(address, want, want_response);
       read_want[id] = want;
       read_want_response[id] = want_response;
+      read_slack[id] = (model.word_address(address) == REG_WALK_COUNT) ? model.reverts_started : 0;
     endfunction
 
     function void expect_read(bit [15:0] address, bit [31:0] want);
@@ -190,6 +197,7 @@
       read_exact[id] = 1;
       read_want[id] = want;
       read_want_response[id] = RESP_OKAY;
+      read_slack[id] = 0;
     endfunction
 
     function bit has_answer(int id);

diff -ruN a/rtl/lfib_core.sv b/rtl/lfib_core.sv
--- a/rtl/lfib_core.sv
+++ b/rtl/lfib_core.sv
@@ -156,12 +156,16 @@
   // read it, in both copies. A commit needs both copies free, so this only
   // defers engine reads. It keeps the walker's copy choice off the paths into
   // the selector clock gates and the macro address pins.
+  // The walker's claim of the selector write port, in the cycle after it
+  // decides on a group, holds every bank too, so that no group commit meets
+  // a walker write there.
   logic [1:0][3:0] lane_label_busy;   // [copy][bank]
   logic [1:0][1:0] lane_group_busy;
   logic [1:0][1:0] walker_group_busy;
   logic [1:0]      walker_group_intent;   // [bank]
   logic [1:0][1:0] group_busy;
   logic            walk_request;
+  logic            selector_claim;
   logic            walk_read;
   logic            walk_copy;
   logic            walk_bank;
@@ -177,7 +181,7 @@
       for (int bank = 0; bank < 2; bank++) begin
         lane_group_busy[copy][bank]   = lane_group_read[copy] & (lane_group_index[copy][0] == 1'(bank));
         walker_group_busy[copy][bank] = walk_read & (walk_copy == 1'(copy)) & (walk_bank == 1'(bank));
-        group_busy[copy][bank]        = lane_group_busy[copy][bank] | walker_group_intent[bank];
+        group_busy[copy][bank]        = lane_group_busy[copy][bank] | walker_group_intent[bank] | selector_claim;
       end
     end
   end
@@ -210,6 +214,8 @@
   logic [31:0]      commit_word_select;
   logic [31:0]      commit_bit_select;
   logic [5:0]       commit_port;
+  logic [5:0]       commit_old_port;
+  logic             commit_relink;
 
   lfib_engine u_engine (
     .clk                (clk),
@@ -245,7 +251,9 @@
     .commit_group       (commit_group),
     .commit_word_select (commit_word_select),
     .commit_bit_select  (commit_bit_select),
-    .commit_port        (commit_port)
+    .commit_port        (commit_port),
+    .commit_old_port    (commit_old_port),
+    .commit_relink      (commit_relink)
   );
 
   // LABEL MACRO PORTS
@@ -422,6 +430,7 @@
 
   // SELECTORS
   logic        selector_write;
+  logic        selector_value;
   logic [31:0] selector_word_select;
   logic [31:0] selector_bit_select;
   logic        commit_selector;
@@ -443,10 +452,9 @@
     .walker_write       (selector_write),
     .walker_word_select (selector_word_select),
     .walker_bit_select  (selector_bit_select),
-    .walker_value       (1'b1),
+    .walker_value       (selector_value),
     .commit_write       (group_commit),
     .commit_word_select (commit_word_select),
-    .commit_bit_select  (commit_bit_select),
     .commit_value       (commit_selector)
   );
 
@@ -456,6 +464,12 @@
   logic [10:0] head_data;
   logic [10:0] head_read_data;
   logic [63:0] head_read_select;
+  logic        holdoff_request;
+  logic        holdoff_write;
+  logic [8:0]  holdoff_data;
+  logic [3:0]  holdoff_unit;
+  logic        holdoff_slot;
+  logic [7:0]  holdoff_read_data;
   logic        clear_walk_error;
   logic [63:0] port_up;
   logic [63:0] pending;
@@ -481,10 +495,19 @@
     .head_data            (head_data),
     .head_read_select     (head_read_select),
     .head_read_data       (head_read_data),
+    .holdoff_request      (holdoff_request),
+    .holdoff_write        (holdoff_write),
+    .holdoff_data         (holdoff_data),
+    .holdoff_unit         (holdoff_unit),
+    .holdoff_slot         (holdoff_slot),
+    .holdoff_read_data    (holdoff_read_data),
     .commit_valid         (group_commit),
     .commit_armed         (commit_armed),
     .commit_group         (commit_group),
     .commit_port          (commit_port),
+    .commit_old_port      (commit_old_port),
+    .commit_relink        (commit_relink),
+    .commit_bit_select    (commit_bit_select),
     .commit_selector      (commit_selector),
     .lane_group_busy      (lane_group_busy),
     .walk_request         (walk_request),
@@ -493,7 +516,9 @@
     .walk_bank            (walk_bank),
     .walk_word            (walk_word),
     .group_rdata          (group_rdata),
+    .selector_claim       (selector_claim),
     .selector_write       (selector_write),
+    .selector_value       (selector_value),
     .selector_word_select (selector_word_select),
     .selector_bit_select  (selector_bit_select),
     .clear_error          (clear_walk_error),
@@ -543,6 +568,12 @@
     .head_data           (head_data),
     .head_read_select    (head_read_select),
     .head_read_data      (head_read_data),
+    .holdoff_request     (holdoff_request),
+    .holdoff_write       (holdoff_write),
+    .holdoff_data        (holdoff_data),
+    .holdoff_unit        (holdoff_unit),
+    .holdoff_slot        (holdoff_slot),
+    .holdoff_read_data   (holdoff_read_data),
     .clear_walk_error    (clear_walk_error),
     .walk_busy           (walk_busy),
     .walk_error          (walk_error),
diff -ruN a/rtl/lfib_engine.sv b/rtl/lfib_engine.sv
--- a/rtl/lfib_engine.sv
+++ b/rtl/lfib_engine.sv
@@ -43,7 +43,9 @@
   output logic [9:0]             commit_group,
   output logic [31:0]            commit_word_select,   // one-hot, group[9:5]
   output logic [31:0]            commit_bit_select,    // one-hot, group[4:0]
-  output logic [5:0]             commit_port
+  output logic [5:0]             commit_port,
+  output logic [5:0]             commit_old_port,      // primary port of the entry replaced
+  output logic                   commit_relink         // that entry was uncorrectable, or its link or last flag differs
 );
 
   localparam logic [10:0] ACCESS_LIMIT = 11'd1023;
@@ -63,6 +65,7 @@
   logic        alive;
   logic        read_copy;
   logic        retry;
+  logic        old_pass;      // a group write's first read, of the entry it replaces
   logic [10:0] elapsed;
 
   assign alive = rst_n & axi_rst_n;
@@ -155,11 +158,20 @@
   assign label_raw      = label_rdata[read_copy][index[1:0]];
   assign group_raw_word = group_rdata[read_copy][index[0]];
 
-  // A group write checks the kept half, a group read the addressed one.
+  // A group write first reads the entry it replaces, for the walker's revert
+  // restart, and then checks the kept half. A group read checks the
+  // addressed half. The half is registered, since its sources hold through
+  // READ, which keeps the select of the 64 capture muxes short.
+  logic capture_high;
+
+  always_ff @(posedge clk) begin
+    capture_high <= index[1] ^ is_write ^ old_pass;
+  end
+
   always_ff @(posedge clk) begin
     if (state == CAPTURE) begin
       if (is_group) begin
-        raw <= (index[1] ^ is_write) ? group_raw_word[127:64] : group_raw_word[63:0];
+        raw <= capture_high ? group_raw_word[127:64] : group_raw_word[63:0];
       end else begin
         raw <= {25'd0, label_raw};
       end
@@ -243,6 +255,13 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (deciding && old_pass) begin
+      commit_old_port    <= corrected[29:24];
+      commit_relink      <= uncorrectable | (corrected[46:36] != write_data[46:36]);
+    end
+  end
+
   assign done_data = kept[56:0];
 
   // NEW CODEWORD
@@ -325,6 +344,7 @@
       state     <= IDLE;
       read_copy <= 1'b0;
       retry     <= 1'b0;
+      old_pass  <= 1'b0;
       elapsed   <= 11'd0;
     end else begin
       if (state != IDLE) begin
@@ -335,8 +355,9 @@
       end else begin
         case (state)
           IDLE: begin
-            elapsed <= 11'd0;
-            retry   <= 1'b0;
+            elapsed  <= 11'd0;
+            retry    <= 1'b0;
+            old_pass <= start_group & start_write;
             if (start) begin
               state <= (start_write && !start_group) ? PREPARE : READ;
             end
@@ -354,7 +375,10 @@
             state <= VERDICT;
           end
           VERDICT: begin
-            if (uncorrectable && !retry) begin
+            if (old_pass) begin
+              old_pass <= 1'b0;
+              state    <= READ;
+            end else if (uncorrectable && !retry) begin
               retry <= 1'b1;
               state <= READ;
             end else if (is_write) begin
@@ -432,8 +456,8 @@
                                        & (index[1:0] == 2'(bank)) & (read_copy != 1'(copy));
       end
       for (int bank = 0; bank < 2; bank++) begin
-        group_retry_claim[copy][bank] <= (state == CHECK) & ~retry & is_group
-                                       & (index[0] == 1'(bank)) & (read_copy != 1'(copy));
+        group_retry_claim[copy][bank] <= (state == CHECK) & is_group & (index[0] == 1'(bank))
+                                       & (old_pass | (~retry & (read_copy != 1'(copy))));
       end
     end
   end
@@ -466,7 +490,7 @@
       for (int bank = 0; bank < 2; bank++) begin
         for (int copy = 0; copy < 2; copy++) begin
           group_read_request[copy][bank] <= (read_first & start_group & (start_index[0] == 1'(bank)))
-                                          | (group_retry_claim[copy][bank] & retry_now & uncorrectable)
+                                          | (group_retry_claim[copy][bank] & retry_now & (uncorrectable | old_pass))
                                           | (group_read_request[copy][bank] & ~group_served[bank] & ~at_limit);
         end
         group_commit_request[bank] <= (commit_next & is_group & (index[0] == 1'(bank)))
diff -ruN a/rtl/lfib_regs.sv b/rtl/lfib_regs.sv
--- a/rtl/lfib_regs.sv
+++ b/rtl/lfib_regs.sv
@@ -44,6 +44,12 @@
   output logic [10:0]      head_data,
   output logic [63:0]      head_read_select,  // one-hot port of a LIST_HEAD read
   input  logic [10:0]      head_read_data,
+  output logic             holdoff_request,
+  output logic             holdoff_write,
+  output logic [8:0]       holdoff_data,      // [8] ends a running timer
+  output logic [3:0]       holdoff_unit,
+  input  logic             holdoff_slot,      // the HOLDOFF access takes place in this cycle
+  input  logic [7:0]       holdoff_read_data,
   output logic             clear_walk_error,
   input  logic             walk_busy,
   input  logic             walk_error,
@@ -68,7 +74,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID       = 32'h4C46_4942;
-  localparam logic [31:0] BLOCK_REVISION = 32'd1;
+  localparam logic [31:0] BLOCK_REVISION = 32'd2;
   localparam logic [10:0] GROUP_LIMIT    = 11'(NUM_GROUPS);
 
   typedef enum logic [4:0] {
@@ -91,6 +97,7 @@
     SELECT_PENDING_LOW,
     SELECT_PENDING_HIGH,
     SELECT_NUM_GROUPS,
+    SELECT_HOLDOFF_UNIT,
     SELECT_LIST_HEAD,
     SELECT_SELECTOR,
     SELECT_HOLDOFF,
@@ -111,6 +118,7 @@
   register_select_t decoded;
   register_select_t target;
   logic             target_label;       // target is SELECT_LABEL, for the wide request muxes
+  logic             target_holdoff;
   logic             target_read_only;
   logic             acked;              // the answer of this access, cleared by rst_n
   logic             answered;           // copy of acked that holds the answer flops
@@ -183,6 +191,7 @@
           decoded   = SELECT_NUM_GROUPS;
           read_only = 1'b1;
         end
+        5'd21: decoded = SELECT_HOLDOFF_UNIT;
         default: decoded = SELECT_NONE;
       endcase
     end
@@ -200,7 +209,8 @@
   assign table_access = (target == SELECT_LABEL)
                       | (target == SELECT_GROUP_HIGH)
                       | ((target == SELECT_GROUP_LOW) & ~cfg_write);
-  assign respond      = ((state == ACCESS) & ~engine_start)
+  assign respond      = ((state == ACCESS) & ~engine_start & ~target_holdoff)
+                      | ((state == ACCESS) & target_holdoff & (holdoff_slot | rejected))
                       | ((state == TABLE) & engine_done);
 
   // The address is decoded on the way into DECODE, and the access checks
@@ -226,6 +236,7 @@
       state            <= IDLE;
       target           <= SELECT_NONE;
       target_label     <= 1'b0;
+      target_holdoff   <= 1'b0;
       target_read_only <= 1'b0;
       rejected         <= 1'b0;
       acked            <= 1'b0;
@@ -236,6 +247,7 @@
           if (cfg_req && !cfg_ack) begin
             target           <= decoded;
             target_label     <= (decoded == SELECT_LABEL);
+            target_holdoff   <= (cfg_addr[15:8] == 8'h08);
             target_read_only <= read_only;
             state            <= DECODE;
           end
@@ -458,6 +470,22 @@
 
   assign clear_walk_error = write_access & (target == SELECT_WALK_STATUS) & cfg_wdata[1];
 
+  // HOLD-OFF TIMES
+  // The hold-off times turn in a ring in the walker, so an access waits in
+  // ACCESS until its port comes to the head, for up to 64 cycles. head_port
+  // carries the port.
+  assign holdoff_request = (state == ACCESS) & target_holdoff & ~rejected;
+  assign holdoff_write   = write_access & target_holdoff;
+  assign holdoff_data    = cfg_wdata[8:0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      holdoff_unit <= 4'd0;
+    end else if (write_access && (target == SELECT_HOLDOFF_UNIT)) begin
+      holdoff_unit <= cfg_wdata[3:0];
+    end
+  end
+
   // ERROR COUNTERS
   logic [15:0] label_corrected_count;
   logic [15:0] label_uncorrectable_count;
@@ -565,11 +593,11 @@
   // The read mux is an AND-OR on a one-hot copy of the target, registered a
   // cycle after it. The answer is first taken in ACCESS, when the copy is
   // already valid, and the deep decode of the target stays off cfg_rdata.
-  logic [24:0] read_select;
-  logic [31:0] sources [25];
+  logic [25:0] read_select;
+  logic [31:0] sources [26];
 
   always_ff @(posedge clk) begin
-    read_select <= 25'd1 << target;
+    read_select <= 26'd1 << target;
   end
 
   always_comb begin
@@ -594,6 +622,8 @@
     sources[SELECT_NUM_GROUPS]          = {20'd0, 12'(NUM_GROUPS)};
     sources[SELECT_LIST_HEAD]           = {15'd0, head_read_registered[10], 6'd0, head_read_registered[9:0]};
     sources[SELECT_SELECTOR]            = selector_registered;
+    sources[SELECT_HOLDOFF_UNIT]        = {28'd0, holdoff_unit};
+    sources[SELECT_HOLDOFF]             = {24'd0, holdoff_read_data};
     sources[SELECT_GROUP_LOW]           = engine_read_data[31:0];
     sources[SELECT_GROUP_HIGH]          = {7'd0, engine_read_data[56:32]};
     sources[SELECT_LABEL]               = engine_read_data[31:0];
@@ -601,7 +631,7 @@
 
   always_comb begin
     register_rdata = 32'd0;
-    for (int select = 0; select < 25; select++) begin
+    for (int select = 0; select < 26; select++) begin
       register_rdata = register_rdata | (sources[select] & {32{read_select[select]}});
     end
   end
diff -ruN a/rtl/lfib_selector.sv b/rtl/lfib_selector.sv
--- a/rtl/lfib_selector.sv
+++ b/rtl/lfib_selector.sv
@@ -18,14 +18,13 @@
 
   // WALKER WRITE
   input  logic        walker_write,
-  input  logic [31:0] walker_word_select,   // one-hot, group[9:5]
-  input  logic [31:0] walker_bit_select,    // one-hot, group[4:0]
+  input  logic [31:0] walker_word_select,   // one-hot, group[9:5], 0 without a write
+  input  logic [31:0] walker_bit_select,    // one-hot, group[4:0] or the commit's, all ones after rst_n
   input  logic        walker_value,
 
   // GROUP COMMIT WRITE
   input  logic        commit_write,
   input  logic [31:0] commit_word_select,
-  input  logic [31:0] commit_bit_select,
   input  logic        commit_value
 );
 
@@ -33,41 +32,29 @@
 
   logic [31:0] words [32];
 
-  // CLEAR
-  // The words are cleared a cycle behind rst_n, from a register, which keeps the input delay of
-  // rst_n off the 32 word clock gates and the 1,024 bits. No port reads a selector in that cycle.
+  // WRITE PORT
+  // A group commit never falls in a cycle that the walker claims, so the two
+  // writers never meet, and they share the walker's bit select. The clock
+  // gate of each word picks the word. The reset clears every word through the same
+  // port a cycle behind rst_n, which keeps the input delay of rst_n off the
+  // 1,024 bits.
   logic clear;
+  logic write_value;
 
   always_ff @(posedge clk) begin
     clear <= ~rst_n;
   end
 
+  assign write_value = ~clear & (walker_write ? walker_value : commit_value);
+
   // STORAGE
   for (genvar word = 0; word < 32; word++) begin : g_word
     if (word < NUM_WORDS) begin : g_used
-      logic        walker_hit;
-      logic        commit_hit;
       logic        enable;
       logic        word_clk;
       logic [31:0] stored;
-      logic [31:0] next_word;
-
-      assign walker_hit = walker_write & walker_word_select[word];
-      assign commit_hit = commit_write & commit_word_select[word];
-      assign enable     = walker_hit | commit_hit | clear;
 
-      // A commit is applied after the walker, so it wins on the same bit.
-      always_comb begin
-        for (int position = 0; position < 32; position++) begin
-          if (commit_hit & commit_bit_select[position]) begin
-            next_word[position] = commit_value;
-          end else if (walker_hit & walker_bit_select[position]) begin
-            next_word[position] = walker_value;
-          end else begin
-            next_word[position] = stored[position];
-          end
-        end
-      end
+      assign enable = walker_word_select[word] | (commit_write & commit_word_select[word]) | clear;
 
       lfib_clock_gate u_gate (
         .clk         (clk),
@@ -77,10 +64,10 @@
       );
 
       always_ff @(posedge word_clk) begin
-        if (clear) begin
-          stored <= 32'd0;
-        end else begin
-          stored <= next_word;
+        for (int position = 0; position < 32; position++) begin
+          if (walker_bit_select[position]) begin
+            stored[position] <= write_value;
+          end
         end
       end
 
diff -ruN a/rtl/lfib_walker.sv b/rtl/lfib_walker.sv
--- a/rtl/lfib_walker.sv
+++ b/rtl/lfib_walker.sv
@@ -19,12 +19,23 @@
   input  logic [63:0]            head_read_select,   // one-hot port of a LIST_HEAD read
   output logic [10:0]            head_read_data,
 
+  // HOLD-OFF TIMES
+  input  logic                   holdoff_request,    // HOLDOFF access of port head_port, held until holdoff_slot
+  input  logic                   holdoff_write,
+  input  logic [8:0]             holdoff_data,       // [8] ends a running timer
+  input  logic [3:0]             holdoff_unit,
+  output logic                   holdoff_slot,       // the access takes place in this cycle
+  output logic [7:0]             holdoff_read_data,
+
   // GROUP COMMITS
   input  logic                   commit_valid,
   input  logic                   commit_armed,       // commit_valid but for the lanes' bank use
   input  logic [9:0]             commit_group,
   input  logic [5:0]             commit_port,        // primary port of the new entry
-  output logic                   commit_selector,    // 1 if that port is down
+  input  logic [5:0]             commit_old_port,    // primary port of the entry it replaces
+  input  logic                   commit_relink,      // the replaced entry was uncorrectable, or its link or last flag differs
+  input  logic [31:0]            commit_bit_select,  // one-hot, commit_group[4:0]
+  output logic                   commit_selector,    // 1 if that port is down or its timer runs
 
   // GROUP TABLE
   input  logic [1:0][1:0]        lane_group_busy,    // [copy][bank]
@@ -36,9 +47,11 @@
   input  logic [1:0][1:0][127:0] group_rdata,        // [copy][bank]
 
   // SELECTOR WRITE
+  output logic                   selector_claim,         // the write port is the walker's in this cycle
   output logic                   selector_write,
-  output logic [31:0]            selector_word_select,   // one-hot, group[9:5]
-  output logic [31:0]            selector_bit_select,    // one-hot, group[4:0]
+  output logic                   selector_value,         // 1 backup, 0 primary
+  output logic [31:0]            selector_word_select,   // one-hot, group[9:5], 0 without a write
+  output logic [31:0]            selector_bit_select,    // one-hot, group[4:0] or the commit's
 
   // STATUS
   input  logic                   clear_error,
@@ -70,6 +83,28 @@
   walk_state_t state;
   logic [5:0]  walk_port;
   logic [63:0] walk_port_select;
+  logic        walk_revert;     // the walk sets selectors back to primary
+  logic        walk_resumed;    // the revert continues from its saved group
+
+  // REVERT STATE
+  logic        revert_live;       // its port has stayed up since it was claimed
+  logic        claim_live;
+  logic        restart;
+  logic        resume;            // a saved revert leaves IDLE
+  logic        requeue;
+  logic        requeued;          // requeue a cycle later, for the 64 revert flags
+  logic [5:0]  requeue_port;
+  logic [63:0] requeue_select;
+  logic        walk_yield;
+  logic        head_drop;
+  logic        read_drop;
+  logic        walk_port_down;    // down event of walk_port in this cycle
+  logic        saved;             // a preempted revert waits
+  logic        saved_live;
+  logic        save;
+  logic [5:0]  saved_port;
+  logic [9:0]  saved_group;
+  logic [10:0] saved_count;
 
   assign walk_port_select = 64'd1 << walk_port;
 
@@ -123,8 +158,12 @@
   logic        commit_late;     // group commit of the last cycle
   logic [5:0]  commit_late_port;
   logic [63:0] commit_select;
+  logic [63:0] primary_ready;   // up and no timer running, so a commit selects the primary
   logic [63:0] head_select;
   logic [63:0] start_select;
+  logic [63:0] revert_start_select;
+  logic        pick_down;       // in PICK for a down walk
+  logic        pick_revert;     // in PICK for a revert
   logic        walk_start;
   logic [5:0]  lowest_pending;
   logic [5:0]  last_walked;     // port of the last walk
@@ -181,13 +220,14 @@
   assign commit_select   = commit_late ? (64'd1 << commit_late_port) : 64'd0;
   assign head_select     = head_write ? (64'd1 << head_port) : 64'd0;
   assign walk_start      = (state == IDLE) & (|pending);
-  assign commit_selector = ~port_up[commit_port];
+  assign commit_selector = ~primary_ready[commit_port];
 
   // The pending bit of a started walk is cleared in its PICK cycle, from the
   // registered port, which keeps the priority pick off the pending flops. A
   // head write or commit in the start cycle is then absorbed by that walk,
   // which reads the head and every group after it.
-  assign start_select = (state == PICK) ? walk_port_select : 64'd0;
+  assign start_select        = pick_down ? walk_port_select : 64'd0;
+  assign revert_start_select = pick_revert ? walk_port_select : 64'd0;
 
   // ROUND ROBIN
   // After a walk of port p the next is the lowest pending port above p, or
@@ -196,7 +236,9 @@
   // by rows of eight: the rest of p's row, then the lowest busy row above
   // it, then the lowest busy row of all, and the last two share their
   // searches within the rows. walk_port still holds p in IDLE, and it is
-  // 63 after rst_n so that the first pick is the lowest.
+  // 63 after rst_n so that the first pick is the lowest. A revert in
+  // between moves p, but none starts while a down walk is pending. Queued
+  // reverts are chosen by the same search, after the last revert's port.
   function automatic logic [2:0] lowest_set(input logic [7:0] bits);
     lowest_set = 3'd0;
     for (int index = 7; index >= 0; index--) begin
@@ -270,6 +312,266 @@
     end
   end
 
+  // HOLD-OFF TIMERS
+  // The hold-off times and timers sit in a ring of 64 entries that turns by
+  // one port a cycle, so one decrementer serves every port and a HOLDOFF
+  // access waits for its port at the head instead of using a 64-way mux. A
+  // running timer counts a unit in each tick turn, one turn in 2^s.
+  logic [5:0]       slot_port;        // port at the head of the ring
+  logic [5:0]       slot_port_next;
+  logic             scrub;            // first turn after rst_n
+  logic [63:0]      slot_select;
+  logic [14:0]      turn_count;
+  logic             tick;
+  logic             tick_next;
+  logic [63:0][7:0] holdoff_ring;
+  logic [63:0][7:0] count_ring;
+  logic [63:0]      running_ring;
+  logic [7:0]       holdoff_head;
+  logic [7:0]       holdoff_next;
+  logic [7:0]       count_head;
+  logic [7:0]       count_next;
+  logic             running_head;
+  logic             running_next;
+  logic             holdoff_load;
+  logic [63:0]      holdoff_zero;     // HOLDOFF[p] is 0
+  logic [63:0]      rise;             // accepted up event of a down port
+  logic [63:0]      armed;            // up event taken, timer not loaded yet
+  logic [63:0]      reverts;          // queued revert walks
+  logic             armed_head;
+  logic             timer_live;       // the head port's timer runs, registered a cycle ahead
+  logic             ending;           // a HOLDOFF write with bit 8 ends it
+
+  assign slot_port_next = slot_port + 6'd1;
+
+  // Unit prescaler
+  // The tick is the carry out of bit s - 1 of the turn count, registered. It
+  // lags the turn by a cycle, which still gives each port one tick slot.
+  logic        turn_end;
+  logic [15:0] carry;       // the low k bits of the turn count are all 1
+
+  assign carry[0] = 1'b1;
+
+  for (genvar position = 1; position < 16; position++) begin : g_carry
+    assign carry[position] = &turn_count[position - 1:0];
+  end
+
+  assign tick_next = carry[holdoff_unit];
+
+  // The timers and flags are cleared from flops a cycle behind rst_n, one
+  // for each row of eight ports, to keep them off the reset input's tree.
+  // Nothing reaches them in the first cycle after rst_n.
+  logic       timer_clear;
+  logic [7:0] timer_clear_row;
+
+  always_ff @(posedge clk) begin
+    timer_clear     <= ~rst_n;
+    timer_clear_row <= {8{~rst_n}};
+  end
+
+  always_ff @(posedge clk) begin
+    if (timer_clear) begin
+      slot_port  <= 6'd0;
+      turn_end   <= 1'b0;
+      scrub      <= 1'b1;
+      turn_count <= 15'd0;
+    end else begin
+      slot_port <= slot_port_next;
+      turn_end  <= (slot_port == 6'd62);
+      if (turn_end) begin
+        scrub      <= 1'b0;
+        turn_count <= turn_count ^ carry[14:0];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    tick <= tick_next;
+  end
+
+  // Register access at the head
+  // The match is registered a cycle ahead, which keeps the register file's
+  // decode off the ring and the flags. head_port holds through the access.
+  logic slot_match;
+
+  assign slot_match = (slot_port_next == head_port);
+
+  always_ff @(posedge clk) begin
+    holdoff_slot <= holdoff_request & slot_match;
+    holdoff_load <= holdoff_write & slot_match;
+  end
+
+  assign slot_select       = 64'd1 << slot_port;
+  assign holdoff_head      = scrub ? 8'd0 : ~holdoff_ring[0];
+  assign count_head        = scrub ? 8'd0 : ~count_ring[0];
+  assign running_head      = ~scrub & ~running_ring[0];
+  assign holdoff_next      = holdoff_load ? holdoff_data[7:0] : holdoff_head;
+  assign holdoff_read_data = holdoff_head;
+
+  // A timer is loaded at the first slot of its port that sees it armed, at
+  // most 66 cycles after the up event, and a hold-off of 0 expires there.
+  // It runs for HOLDOFF + 1 ticks, the first of them partial, so that no
+  // revert comes early. primary_ready follows the hold-off at the up event,
+  // which differs from the load only for a write landing in between.
+  assign rise = up_select & ~port_up;
+
+  // Head outcome, a cycle ahead
+  // It comes from the entry behind the head and the current slot select
+  // turned by a port, and is copied once a row, so the flags load from flops.
+  logic       armed_next;
+  logic       scrub_next;
+  logic       due_next;
+  logic       nonzero_next;
+  logic [7:0] due_row;          // the count runs out
+  logic [7:0] zero_row;         // a load of 0
+  logic [7:0] ending_row;
+
+  assign armed_next   = |(armed & {slot_select[62:0], slot_select[63]});
+  assign scrub_next   = scrub & ~turn_end;
+  assign nonzero_next = ~scrub_next & (holdoff_ring[1] != 8'd0);
+  assign due_next     = ~scrub_next & running_ring[1] & tick_next & (count_ring[1] == 8'd0);
+
+  always_ff @(posedge clk) begin
+    armed_head   <= armed_next;
+    timer_live   <= armed_next ? nonzero_next : (~scrub_next & running_ring[1]);
+    due_row      <= {8{due_next & ~armed_next}};
+    zero_row     <= {8{armed_next & ~nonzero_next}};
+  end
+
+  assign ending     = holdoff_load & holdoff_data[8] & timer_live;
+  assign ending_row = {8{ending}};
+
+  always_comb begin
+    count_next   = count_head;
+    running_next = running_head;
+    if (ending) begin
+      running_next = 1'b0;
+    end else if (armed_head) begin
+      count_next   = holdoff_head;
+      running_next = (holdoff_head != 8'd0);
+    end else if (running_head && tick) begin
+      count_next   = count_head - 8'd1;
+      running_next = (count_head != 8'd0);
+    end
+  end
+
+  // Each stage holds the inverse of the stage behind it, so that a flop's
+  // inverted output drives the next one without an inverter, and an entry
+  // reaches the head inverted. The ring has no reset. The first turn after
+  // rst_n reads every entry as 0 and writes it back so.
+  always_ff @(posedge clk) begin
+    holdoff_ring <= {holdoff_next, ~holdoff_ring[63:1]};
+    count_ring   <= {count_next, ~count_ring[63:1]};
+    running_ring <= {running_next, ~running_ring[63:1]};
+  end
+
+  // REVERT QUEUE
+  // A count that runs out for a port that is down, or armed again, is left
+  // from before a down event and queues nothing. A down event is applied
+  // last, so it wins over an expiry in the same cycle.
+  logic [63:0] load_select;
+  logic [63:0] expire_select;
+
+  always_comb begin
+    for (int port = 0; port < 64; port++) begin
+      expire_select[port] = ((due_row[port / 8] & ~armed[port]) | zero_row[port / 8] | ending_row[port / 8])
+                          & slot_select[port];
+    end
+  end
+
+  assign load_select = armed_head ? slot_select : 64'd0;
+
+  always_ff @(posedge clk) begin
+    for (int port = 0; port < 64; port++) begin
+      if (timer_clear_row[port / 8]) begin
+        holdoff_zero[port]  <= 1'b1;
+        armed[port]         <= 1'b0;
+        primary_ready[port] <= 1'b1;
+        reverts[port]       <= 1'b0;
+      end else begin
+        armed[port] <= (armed[port] & ~load_select[port]) | rise[port];
+        if (slot_select[port]) begin
+          holdoff_zero[port] <= (holdoff_next == 8'd0);
+        end
+        if (expire_select[port] & port_up[port]) begin
+          primary_ready[port] <= 1'b1;
+        end
+        if (rise[port]) begin
+          primary_ready[port] <= holdoff_zero[port];
+        end
+        if (down_select[port]) begin
+          primary_ready[port] <= 1'b0;
+        end
+        if (revert_start_select[port]) begin
+          reverts[port] <= 1'b0;
+        end
+        if ((expire_select[port] | requeue_select[port]) & port_up[port]) begin
+          reverts[port] <= 1'b1;
+        end
+        if (down_select[port]) begin
+          reverts[port] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // Revert choice
+  // After a revert of port r the next is the lowest queued revert above r, or
+  // the lowest queued revert if none is above, so a port that keeps failing
+  // cannot hold another port's revert off. last_revert holds r from the
+  // revert's PICK cycle, whether it then runs or is cancelled, and it is 63
+  // after rst_n, from the timers' clear, so that the first choice is the
+  // lowest. A resumed revert does not move it. The walker takes the choice
+  // from flops, which keeps the 64-port reductions out of its own cycle.
+  logic       down_waiting;
+  logic       revert_ready;
+  logic [5:0] revert_next;
+  logic [5:0] last_revert;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      down_waiting <= 1'b0;
+      revert_ready <= 1'b0;
+    end else begin
+      down_waiting <= |pending;
+      revert_ready <= |reverts;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (timer_clear) begin
+      last_revert <= 6'd63;
+    end else if (pick_revert) begin
+      last_revert <= walk_port;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    revert_next <= round_robin(reverts, last_revert);
+  end
+
+  // revert_next lags the queue, so PICK drops a revert whose port had a
+  // down event in the last two cycles.
+  logic       last_down;
+  logic [5:0] last_down_port;
+  logic       picked_live;
+  logic       picked_live_next;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_down <= 1'b0;
+    end else begin
+      last_down <= event_down;
+    end
+  end
+
+  assign picked_live_next = ~(last_down & (last_down_port == revert_next)) & ~(event_down & (event_port == revert_next));
+
+  always_ff @(posedge clk) begin
+    last_down_port <= event_port;
+    picked_live    <= picked_live_next;
+  end
+
   // WALK DATA PATH
   logic [9:0]   walk_group;
   logic [10:0]  group_count;     // groups read in this walk
@@ -289,6 +591,7 @@
   logic         commit_hit;
   logic         next_in_range;
   logic         mark;
+  logic         revert_allowed;
 
   // The list head is fetched into a register in PICK, because the 64-way
   // mux on walk_port is too long to share a cycle with the HEAD decisions.
@@ -303,16 +606,101 @@
     end
   end
 
+  // A resumed revert takes its saved group in place of the list head,
+  // loaded as it leaves IDLE, so that PICK does not load it and the head
+  // lookup keeps its own path.
   always_ff @(posedge clk) begin
-    if (state == PICK) begin
+    if ((state == PICK) && !walk_resumed) begin
       head_entry <= head_lookup;
+    end else if (resume) begin
+      head_entry <= {1'b0, saved_group};
     end
   end
 
   assign copy_free  = {~lane_group_busy[1][walk_group[0]], ~lane_group_busy[0][walk_group[0]]};
 
+  // REVERT CONTROL
+  // A revert gives way in READ, before its next read. It is saved for a
+  // pending down walk and dropped once its port goes down. A resumed revert
+  // passes PICK and HEAD like a new walk, which leaves the loop's own
+  // next-state logic as it is. A group commit whose old or new primary port
+  // is the revert's, that changes the group's link or last flag, or whose
+  // old entry was uncorrectable, and a list-head write of the revert's port
+  // restart it: a revert that runs, is saved, or has ended in the last
+  // cycle is queued again, and a running or saved one goes on, so that the
+  // queued pass walks the edited list from its head once this one ends. A
+  // commit that changes only other fields of another port's group does
+  // not. The commit is compared with the revert's port in its own cycle and
+  // applied a cycle later, as its pending bit is. A revert that starts in
+  // between reads its list after the commit anyway. The new port is taken
+  // from the registered copy, which equals it in a commit cycle, since the
+  // request holds from its start, to keep the compare off the commit's
+  // selector path. The port to queue is registered with the request, since
+  // walk_port can move at the end of a walk's last cycle.
+  logic [5:0] revert_port;       // the saved revert's, or the running one's
+  logic       commit_touch;      // commit of the last cycle that can change the revert's list
+  logic       finished;          // a walk ended in the last cycle
+
+  assign revert_port = saved ? saved_port : walk_port;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      commit_touch <= 1'b0;
+    end else begin
+      commit_touch <= commit_valid
+                    & ((commit_late_port == revert_port) | (commit_old_port == revert_port) | commit_relink);
+    end
+  end
+
+  assign restart        = commit_touch | (head_write & (head_port == revert_port));
+  assign resume         = (state == IDLE) & ~walk_start & saved;
+  assign claim_live     = (state == PICK) ? (walk_resumed ? saved_live : picked_live) : revert_live;
+  assign requeue        = restart & (saved ? saved_live : (walk_revert & claim_live & ((state != IDLE) | finished)));
+  assign requeue_select = requeued ? (64'd1 << requeue_port) : 64'd0;
+  assign walk_port_down = event_down & (event_port == walk_port);
+  assign walk_yield     = walk_revert & (down_waiting | ~revert_live);
+  assign head_drop      = (state == HEAD) & walk_revert & ~revert_live;
+  assign read_drop      = (state == READ) & walk_revert & ~revert_live;
+  assign save           = (state == READ) & walk_revert & revert_live & down_waiting;
+  assign revert_allowed = ~walk_revert | (revert_live & ~walk_port_down);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      revert_live <= 1'b0;
+      saved       <= 1'b0;
+      saved_live  <= 1'b0;
+      requeued    <= 1'b0;
+    end else begin
+      requeued    <= requeue;
+      revert_live <= walk_revert & claim_live & ~walk_port_down;
+      saved       <= save | (saved & ~resume);
+      saved_live  <= save ? ~walk_port_down : (saved_live & ~(event_down & (event_port == saved_port)));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    requeue_port <= revert_port;
+  end
+
+  // Saved revert
+  logic saved_clk;
+
+  lfib_clock_gate u_gate_saved (
+    .clk         (clk),
+    .enable      (save),
+    .test_enable (scan_en),
+    .gated_clk   (saved_clk)
+  );
+
+  always_ff @(posedge saved_clk) begin
+    saved_port  <= walk_port;
+    saved_group <= walk_group;
+    saved_count <= group_count;
+  end
+
   // The lane-0 copy is preferred. A retry after an uncorrectable entry is
-  // held to the copy not yet read.
+  // held to the copy not yet read. A revert that gives way can still start a
+  // read in that cycle, which nothing takes, so the yield stays off this path.
   always_comb begin
     if (retry) begin
       next_copy = ~read_copy;
@@ -335,6 +723,14 @@
     .double_error (entry_double)
   );
 
+  // The group is compared from a copy a cycle behind the engine's, which is
+  // long before any commit, so the engine's index fanout stays off the loop.
+  logic [9:0] commit_group_late;
+
+  always_ff @(posedge clk) begin
+    commit_group_late <= commit_group;
+  end
+
   // Outside READ the walker holds no bank, so a commit of walk_group happens
   // exactly when the engine is armed and neither lane reads that bank. This
   // keeps the engine's bank check, which reads the walker state, out of the
@@ -342,23 +738,35 @@
   assign commit_hit    = commit_armed
                        & ~lane_group_busy[0][walk_group[0]]
                        & ~lane_group_busy[1][walk_group[0]]
-                       & (commit_group == walk_group);
+                       & (commit_group_late == walk_group);
   assign next_in_range = ({1'b0, entry[45:36]} < GROUP_LIMIT);
   assign mark          = entry[47] & (entry[29:24] == walk_port);
 
   // The selector write is registered, which takes the correction off the
-  // path into the selector clock gates. Busy covers the cycle it waits.
+  // path into the selector clock gates. Busy covers the cycle it waits. The
+  // word select is 0 without a write, so each word's clock gate has a flop of
+  // its own. A group commit waits out the cycle after DECIDE, which the
+  // walker claims, and the bit select carries the commit's bit in every other
+  // cycle, all ones after rst_n.
+  logic selector_next;
+
+  assign selector_next = (state == DECIDE) & ~stale & ~commit_hit & ~entry_double & mark & revert_allowed;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      selector_write <= 1'b0;
+      selector_claim      <= 1'b0;
+      selector_write      <= 1'b0;
+      selector_bit_select <= 32'hFFFF_FFFF;
     end else begin
-      selector_write <= (state == DECIDE) & ~stale & ~commit_hit & ~entry_double & mark;
+      selector_claim      <= (state == DECIDE);
+      selector_write      <= selector_next;
+      selector_bit_select <= (state == DECIDE) ? (32'd1 << walk_group[4:0]) : commit_bit_select;
     end
   end
 
   always_ff @(posedge clk) begin
-    selector_word_select <= 32'd1 << walk_group[9:5];
-    selector_bit_select  <= 32'd1 << walk_group[4:0];
+    selector_word_select <= selector_next ? (32'd1 << walk_group[9:5]) : 32'd0;
+    selector_value       <= ~walk_revert;
   end
 
   // WALK SEQUENCE
@@ -370,8 +778,9 @@
     walk_end   = 1'b0;
     walk_fail  = 1'b0;
     fail_cause = 2'd0;
+    // A revert dropped before its first read ends here like an empty list.
     if (state == HEAD) begin
-      if (head_entry[10]) begin
+      if (head_entry[10] || head_drop) begin
         walk_end = 1'b1;
       end else if ({1'b0, head_entry[9:0]} >= GROUP_LIMIT) begin
         walk_fail  = 1'b1;
@@ -402,34 +811,70 @@
     if (!rst_n) begin
       walk_request <= 1'b0;
     end else begin
-      walk_request <= (walk_request & ~walk_read)
+      walk_request <= (walk_request & ~walk_read & ~walk_yield)
                     | (((state == HEAD) | (state == DECIDE)) & ~walk_end & ~walk_fail);
     end
   end
 
+  // PICK is also kept in two flops by the kind of walk, so that the state
+  // decode does not fan out to the 64 pending and revert bits. A third flop
+  // tells a PICK that goes back to IDLE: a queued revert cancelled since it
+  // was chosen.
+  logic pick_cancel;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state       <= IDLE;
-      walk_port   <= 6'd63;
-      walk_group  <= 10'd0;
-      read_copy   <= 1'b0;
-      group_count <= 11'd0;
-      retry       <= 1'b0;
-      stale       <= 1'b0;
+      pick_down   <= 1'b0;
+      pick_revert <= 1'b0;
+      pick_cancel <= 1'b0;
+    end else begin
+      pick_down   <= walk_start;
+      pick_revert <= (state == IDLE) & ~walk_start & ~saved & revert_ready;
+      pick_cancel <= (state == IDLE) & ~walk_start & ~saved & revert_ready & ~picked_live_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state        <= IDLE;
+      walk_port    <= 6'd63;
+      walk_revert  <= 1'b0;
+      walk_resumed <= 1'b0;
+      walk_group   <= 10'd0;
+      read_copy    <= 1'b0;
+      group_count  <= 11'd0;
+      retry        <= 1'b0;
+      stale        <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
           if (walk_start) begin
-            walk_port <= lowest_pending;
-            state     <= PICK;
+            walk_port    <= lowest_pending;
+            walk_revert  <= 1'b0;
+            walk_resumed <= 1'b0;
+            state        <= PICK;
+          end else if (resume) begin
+            walk_port    <= saved_port;
+            walk_revert  <= 1'b1;
+            walk_resumed <= 1'b1;
+            state        <= PICK;
+          end else if (revert_ready && !saved) begin
+            walk_port    <= revert_next;
+            walk_revert  <= 1'b1;
+            walk_resumed <= 1'b0;
+            state        <= PICK;
           end
         end
         PICK: begin
-          state <= HEAD;
+          if (pick_cancel) begin
+            state <= IDLE;
+          end else begin
+            state <= HEAD;
+          end
         end
         HEAD: begin
           walk_group  <= head_entry[9:0];
-          group_count <= 11'd0;
+          group_count <= walk_resumed ? saved_count : 11'd0;
           retry       <= 1'b0;
           if (walk_end || walk_fail) begin
             state <= IDLE;
@@ -439,7 +884,9 @@
         end
         READ: begin
           stale <= 1'b0;
-          if (walk_read) begin
+          if (walk_yield) begin
+            state <= IDLE;
+          end else if (walk_read) begin
             read_copy <= next_copy;
             state     <= CAPTURE;
           end
@@ -488,7 +935,7 @@
   // The end of a walk is registered before the status registers take it, and
   // busy covers that cycle. walk_port still holds the ended walk's port then,
   // since the next walk loads it at that same edge at the earliest.
-  logic        finished;
+  logic        counted;         // a down walk ended or a revert started from its head
   logic        failed;
   logic [6:0]  count_low;
   logic [9:0]  count_high;
@@ -505,9 +952,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       finished <= 1'b0;
+      counted  <= 1'b0;
       failed   <= 1'b0;
     end else begin
-      finished <= walk_end | walk_fail;
+      finished <= walk_end | walk_fail | read_drop;
+      counted  <= ((walk_end | walk_fail) & ~walk_revert)
+                | ((state == PICK) & walk_revert & ~walk_resumed & picked_live);
       failed   <= walk_fail;
     end
   end
@@ -534,19 +984,22 @@
         walk_error_port  <= walk_port;
         walk_error_group <= failed_group;
       end
-      if (finished) begin
+      if (counted) begin
         walk_count <= walk_count_next;
       end
     end
   end
 
   // Busy is registered, one cycle behind the state it sums up. A read of it
-  // through the register file takes longer than that.
+  // through the register file takes longer than that. A running timer alone
+  // does not count, but a hold-off of 0 does from the up event, since its
+  // timer has expired by then.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_busy <= 1'b0;
     end else begin
-      walk_busy <= (state != IDLE) | (|pending) | event_down | selector_write | finished;
+      walk_busy <= (state != IDLE) | (|pending) | event_down | selector_write | finished
+                 | (|reverts) | saved | requeued | (|(armed & holdoff_zero));
     end
   end
 

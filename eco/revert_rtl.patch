diff -ruN a/rtl/lfib_core.sv b/rtl/lfib_core.sv
--- a/rtl/lfib_core.sv
+++ b/rtl/lfib_core.sv
@@ -393,6 +393,7 @@
 
   // SELECTORS
   logic        selector_write;
+  logic        selector_value;
   logic [31:0] selector_word_select;
   logic [31:0] selector_bit_select;
   logic        commit_selector;
@@ -414,7 +415,7 @@
     .walker_write       (selector_write),
     .walker_word_select (selector_word_select),
     .walker_bit_select  (selector_bit_select),
-    .walker_value       (1'b1),
+    .walker_value       (selector_value),
     .commit_write       (group_commit),
     .commit_word_select (commit_word_select),
     .commit_bit_select  (commit_bit_select),
@@ -427,6 +428,10 @@
   logic [10:0] head_data;
   logic [10:0] head_read_data;
   logic [63:0] head_read_select;
+  logic        holdoff_write;
+  logic [15:0] holdoff_data;
+  logic        holdoff_slot;
+  logic [15:0] holdoff_read_data;
   logic        clear_walk_error;
   logic [63:0] port_up;
   logic [63:0] pending;
@@ -452,6 +457,10 @@
     .head_data            (head_data),
     .head_read_select     (head_read_select),
     .head_read_data       (head_read_data),
+    .holdoff_write        (holdoff_write),
+    .holdoff_data         (holdoff_data),
+    .holdoff_slot         (holdoff_slot),
+    .holdoff_read_data    (holdoff_read_data),
     .commit_valid         (group_commit),
     .commit_armed         (commit_armed),
     .commit_group         (commit_group),
@@ -465,6 +474,7 @@
     .walk_word            (walk_word),
     .group_rdata          (group_rdata),
     .selector_write       (selector_write),
+    .selector_value       (selector_value),
     .selector_word_select (selector_word_select),
     .selector_bit_select  (selector_bit_select),
     .clear_error          (clear_walk_error),
@@ -513,6 +523,10 @@
     .head_data           (head_data),
     .head_read_select    (head_read_select),
     .head_read_data      (head_read_data),
+    .holdoff_write       (holdoff_write),
+    .holdoff_data        (holdoff_data),
+    .holdoff_slot        (holdoff_slot),
+    .holdoff_read_data   (holdoff_read_data),
     .clear_walk_error    (clear_walk_error),
     .walk_busy           (walk_busy),
     .walk_error          (walk_error),
diff -ruN a/rtl/lfib_regs.sv b/rtl/lfib_regs.sv
--- a/rtl/lfib_regs.sv
+++ b/rtl/lfib_regs.sv
@@ -43,6 +43,10 @@
   output logic [10:0]      head_data,
   output logic [63:0]      head_read_select,  // one-hot port of a LIST_HEAD read
   input  logic [10:0]      head_read_data,
+  output logic             holdoff_write,
+  output logic [15:0]      holdoff_data,
+  input  logic             holdoff_slot,      // the addressed port's hold-off entry is readable and writable
+  input  logic [15:0]      holdoff_read_data,
   output logic             clear_walk_error,
   input  logic             walk_busy,
   input  logic             walk_error,
@@ -67,7 +71,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID       = 32'h4C46_4942;
-  localparam logic [31:0] BLOCK_REVISION = 32'd1;
+  localparam logic [31:0] BLOCK_REVISION = 32'd2;
   localparam logic [10:0] GROUP_LIMIT    = 11'(NUM_GROUPS);
 
   typedef enum logic [4:0] {
@@ -110,6 +114,7 @@
   register_select_t decoded;
   register_select_t target;
   logic             target_label;       // target is SELECT_LABEL, for the wide request muxes
+  logic             target_holdoff;
   logic             target_read_only;
   logic             answered;           // copy of cfg_ack that holds the answer flops
   logic             rejecting;
@@ -197,7 +202,8 @@
   assign table_access = (target == SELECT_LABEL)
                       | (target == SELECT_GROUP_HIGH)
                       | ((target == SELECT_GROUP_LOW) & ~cfg_write);
-  assign respond      = ((state == ACCESS) & ~engine_start)
+  assign respond      = ((state == ACCESS) & ~engine_start & ~target_holdoff)
+                      | ((state == ACCESS) & target_holdoff & (holdoff_slot | rejected))
                       | ((state == TABLE) & engine_done);
 
   // The address is decoded on the way into DECODE, and the access checks
@@ -223,6 +229,7 @@
       state            <= IDLE;
       target           <= SELECT_NONE;
       target_label     <= 1'b0;
+      target_holdoff   <= 1'b0;
       target_read_only <= 1'b0;
       rejected         <= 1'b0;
       cfg_ack          <= 1'b0;
@@ -233,6 +240,7 @@
           if (cfg_req && !cfg_ack) begin
             target           <= decoded;
             target_label     <= (decoded == SELECT_LABEL);
+            target_holdoff   <= (decoded == SELECT_HOLDOFF);
             target_read_only <= read_only;
             state            <= DECODE;
           end
@@ -419,6 +427,13 @@
 
   assign clear_walk_error = write_access & (target == SELECT_WALK_STATUS) & cfg_wdata[1];
 
+  // HOLD-OFF TIMES
+  // The hold-off times turn in a ring in the walker, so an access waits in
+  // ACCESS until its port comes to the head, up to 64 cycles. head_port
+  // carries the port.
+  assign holdoff_write = write_access & target_holdoff;
+  assign holdoff_data  = cfg_wdata[15:0];
+
   // ERROR COUNTERS
   logic [15:0] label_corrected_count;
   logic [15:0] label_uncorrectable_count;
@@ -555,6 +570,7 @@
     sources[SELECT_NUM_GROUPS]          = {20'd0, 12'(NUM_GROUPS)};
     sources[SELECT_LIST_HEAD]           = {15'd0, head_read_registered[10], 6'd0, head_read_registered[9:0]};
     sources[SELECT_SELECTOR]            = selector_registered;
+    sources[SELECT_HOLDOFF]             = {16'd0, holdoff_read_data};
     sources[SELECT_GROUP_LOW]           = engine_read_data[31:0];
     sources[SELECT_GROUP_HIGH]          = {7'd0, engine_read_data[56:32]};
     sources[SELECT_LABEL]               = engine_read_data[31:0];
diff -ruN a/rtl/lfib_selector.sv b/rtl/lfib_selector.sv
--- a/rtl/lfib_selector.sv
+++ b/rtl/lfib_selector.sv
@@ -33,6 +33,16 @@
 
   logic [31:0] words [32];
 
+  // WALKER WRITE VALUE
+  // The walker sets a bit in a down walk and clears it in a revert. The value
+  // is folded into the bit selects once for all words, which leaves each
+  // stored bit one gate input more than a constant value would.
+  logic [31:0] walker_set;      // bit becomes 1
+  logic [31:0] walker_keep;     // bit is not cleared
+
+  assign walker_set  = walker_bit_select & {32{walker_value}};
+  assign walker_keep = ~walker_bit_select | {32{walker_value}};
+
   // STORAGE
   for (genvar word = 0; word < 32; word++) begin : g_word
     if (word < NUM_WORDS) begin : g_used
@@ -52,10 +62,10 @@
         for (int position = 0; position < 32; position++) begin
           if (commit_hit & commit_bit_select[position]) begin
             next_word[position] = commit_value;
-          end else if (walker_hit & walker_bit_select[position]) begin
-            next_word[position] = walker_value;
           end else begin
-            next_word[position] = stored[position];
+            next_word[position] = (walker_hit & walker_set[position])
+                                | (stored[position] & ~walker_hit)
+                                | (stored[position] & walker_keep[position]);
           end
         end
       end
diff -ruN a/rtl/lfib_walker.sv b/rtl/lfib_walker.sv
--- a/rtl/lfib_walker.sv
+++ b/rtl/lfib_walker.sv
@@ -19,6 +19,12 @@
   input  logic [63:0]            head_read_select,   // one-hot port of a LIST_HEAD read
   output logic [10:0]            head_read_data,
 
+  // HOLD-OFF TIMES
+  input  logic                   holdoff_write,      // held until holdoff_slot
+  input  logic [15:0]            holdoff_data,
+  output logic                   holdoff_slot,       // port head_port is at the head of the ring
+  output logic [15:0]            holdoff_read_data,
+
   // GROUP COMMITS
   input  logic                   commit_valid,
   input  logic                   commit_armed,       // commit_valid but for the lanes' bank use
@@ -37,6 +43,7 @@
 
   // SELECTOR WRITE
   output logic                   selector_write,
+  output logic                   selector_value,         // 1 backup, 0 primary
   output logic [31:0]            selector_word_select,   // one-hot, group[9:5]
   output logic [31:0]            selector_bit_select,    // one-hot, group[4:0]
 
@@ -70,6 +77,8 @@
   walk_state_t state;
   logic [5:0]  walk_port;
   logic [63:0] walk_port_select;
+  logic        walk_revert;     // the walk sets selectors back to primary
+  logic        walk_resumed;    // the revert continues from its saved group
 
   assign walk_port_select = 64'd1 << walk_port;
 
@@ -125,6 +134,9 @@
   logic [63:0] commit_select;
   logic [63:0] head_select;
   logic [63:0] start_select;
+  logic [63:0] revert_start_select;
+  logic        pick_down;       // in PICK for a down walk
+  logic        pick_revert;     // in PICK for a revert
   logic        walk_start;
   logic [5:0]  lowest_pending;
 
@@ -184,34 +196,35 @@
   // registered port, which keeps the priority pick off the pending flops. A
   // head write or commit in the start cycle is then absorbed by that walk,
   // which reads the head and every group after it.
-  assign start_select = (state == PICK) ? walk_port_select : 64'd0;
-
-  // The lowest pending port is found per row of eight in parallel, and the
-  // lowest busy row then picks one of them, which is shallower than one
-  // priority chain over 64 ports.
-  logic [7:0]      row_pending;
-  logic [7:0][2:0] row_lowest;
-  logic [2:0]      lowest_row;
+  assign start_select        = pick_down ? walk_port_select : 64'd0;
+  assign revert_start_select = pick_revert ? walk_port_select : 64'd0;
 
-  always_comb begin
+  // The lowest port is found per row of eight in parallel, and the lowest
+  // busy row then picks one of them, which is shallower than one priority
+  // chain over 64 ports.
+  function automatic logic [5:0] lowest_port(input logic [63:0] ports);
+    logic [7:0]      row_set;
+    logic [7:0][2:0] row_lowest;
+    logic [2:0]      lowest_row;
     for (int row = 0; row < 8; row++) begin
-      row_pending[row] = |pending[8 * row +: 8];
-      row_lowest[row]  = 3'd0;
+      row_set[row]    = |ports[8 * row +: 8];
+      row_lowest[row] = 3'd0;
       for (int column = 7; column >= 0; column--) begin
-        if (pending[8 * row + column]) begin
+        if (ports[8 * row + column]) begin
           row_lowest[row] = 3'(column);
         end
       end
     end
     lowest_row = 3'd0;
     for (int row = 7; row >= 0; row--) begin
-      if (row_pending[row]) begin
+      if (row_set[row]) begin
         lowest_row = 3'(row);
       end
     end
-  end
+    return {lowest_row, row_lowest[lowest_row]};
+  endfunction
 
-  assign lowest_pending = {lowest_row, row_lowest[lowest_row]};
+  assign lowest_pending = lowest_port(pending);
 
   // An up event clears the pending bit last, so a commit or list-head write
   // in the same cycle cannot leave a walk pending for a port that is up.
@@ -239,6 +252,144 @@
     end
   end
 
+  // HOLD-OFF TIMERS
+  // The hold-off times and the timer counts sit in a ring of 64 entries that
+  // turns by one port a cycle. Each port passes the head once in 64 cycles,
+  // the unit of HOLDOFF, so one decrementer serves every timer, and register
+  // accesses wait for their port at the head instead of using a 64-way mux.
+  logic [5:0]        slot_port;       // port at the head of the ring
+  logic [5:0]        slot_port_next;
+  logic              scrub;           // first turn after rst_n
+  logic [63:0]       slot_select;
+  logic [63:0][15:0] holdoff_ring;
+  logic [63:0][15:0] count_ring;
+  logic [15:0]       holdoff_head;
+  logic [15:0]       holdoff_next;
+  logic [15:0]       count_head;
+  logic [15:0]       count_next;
+  logic              holdoff_load;
+  logic [63:0]       holdoff_zero;    // HOLDOFF[p] is 0
+  logic [63:0]       timer_armed;     // up event taken, count not loaded yet
+  logic [63:0]       timer_running;
+  logic [63:0]       reverts;         // queued revert walks
+  logic              slot_armed;      // timer of the head port armed a cycle earlier
+  logic              holdoff_none;    // hold-off time at the head is 0
+  logic              count_done;      // count at the head is 1, the last turn
+  logic              zero_rise;       // up event that queues a revert at once
+
+  assign slot_port_next = slot_port + 6'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_port <= 6'd0;
+      scrub     <= 1'b1;
+    end else begin
+      slot_port <= slot_port_next;
+      if (slot_port == 6'd63) begin
+        scrub <= 1'b0;
+      end
+    end
+  end
+
+  // The slot match is registered, which keeps the port compare off the ring
+  // and the timers. head_port holds through a register access.
+  always_ff @(posedge clk) begin
+    holdoff_slot <= (slot_port_next == head_port);
+  end
+
+  assign slot_select       = 64'd1 << slot_port;
+  assign holdoff_load      = holdoff_write & holdoff_slot;
+  assign holdoff_head      = scrub ? 16'd0 : ~holdoff_ring[0];
+  assign holdoff_next      = holdoff_load ? holdoff_data : holdoff_head;
+  assign holdoff_read_data = holdoff_head;
+  assign count_head        = ~count_ring[0];
+
+  // A timer loaded with H ends when its count comes round as 1, H turns after
+  // the load. The load waits up to a turn for the port's slot, so the revert
+  // is queued 64 H + 3 to 64 H + 66 cycles after the up event is taken. A
+  // write in the load cycle reaches the ring but not that timer.
+  // The head's flags are registered a cycle ahead, from stage 1, which holds
+  // the entry in its true polarity, so that the 64 timers and the tail load
+  // start from flops.
+  always_ff @(posedge clk) begin
+    slot_armed   <= |(timer_armed & (64'd1 << slot_port_next));
+    holdoff_none <= (holdoff_ring[1] == 16'd0) | ~rst_n | (scrub & (slot_port != 6'd63));
+    count_done   <= (count_ring[1][15:1] == 15'd0);
+  end
+
+  assign count_next = slot_armed ? holdoff_head : count_head - 16'd1;
+
+  // Each stage holds the inverse of the stage behind it, so that a
+  // flip-flop's inverted output drives the next one without an inverter. An
+  // entry written at the tail comes to the head inverted, 63 stages on. The
+  // ring has no reset. The first turn after rst_n reads every entry as 0 and
+  // writes it back so.
+  always_ff @(posedge clk) begin
+    holdoff_ring <= {holdoff_next, ~holdoff_ring[63:1]};
+    count_ring   <= {count_next, ~count_ring[63:1]};
+  end
+
+  assign zero_rise = |(up_select & ~port_up & holdoff_zero);
+
+  // REVERT QUEUE
+  // A down event clears the port's timer and queued revert last, so it wins
+  // over an expiry in the same cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      holdoff_zero  <= '1;
+      timer_armed   <= '0;
+      timer_running <= '0;
+      reverts       <= '0;
+    end else begin
+      for (int port = 0; port < 64; port++) begin
+        if (revert_start_select[port]) begin
+          reverts[port] <= 1'b0;
+        end
+        if (slot_select[port] & slot_armed & timer_armed[port]) begin
+          timer_armed[port]   <= 1'b0;
+          timer_running[port] <= ~holdoff_none;
+          reverts[port]       <= holdoff_none;
+        end
+        if (slot_select[port] & timer_running[port] & count_done) begin
+          timer_running[port] <= 1'b0;
+          reverts[port]       <= 1'b1;
+        end
+        if (slot_select[port] & holdoff_load) begin
+          holdoff_zero[port] <= (holdoff_data == 16'd0);
+        end
+        if (up_select[port] & ~port_up[port]) begin
+          timer_armed[port] <= ~holdoff_zero[port];
+          reverts[port]     <= holdoff_zero[port];
+        end
+        if (down_select[port]) begin
+          timer_armed[port]   <= 1'b0;
+          timer_running[port] <= 1'b0;
+          reverts[port]       <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // The walker takes its choice of revert and the wait for a down walk from
+  // flops, which keeps the 64-port reductions out of its own cycle.
+  logic       down_waiting;
+  logic       revert_ready;
+  logic [5:0] revert_next;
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
+    revert_next <= lowest_port(reverts);
+  end
+
   // WALK DATA PATH
   logic [9:0]   walk_group;
   logic [10:0]  group_count;     // groups read in this walk
@@ -258,6 +409,7 @@
   logic         commit_hit;
   logic         next_in_range;
   logic         mark;
+  logic         revert_allowed;
 
   // The list head is fetched into a register in PICK, because the 64-way
   // mux on walk_port is too long to share a cycle with the HEAD decisions.
@@ -272,16 +424,66 @@
     end
   end
 
+  // A resumed revert takes its saved group in place of the list head.
   always_ff @(posedge clk) begin
     if (state == PICK) begin
-      head_entry <= head_lookup;
+      head_entry <= walk_resumed ? {1'b0, saved_group} : head_lookup;
     end
   end
 
   assign copy_free  = {~lane_group_busy[1][walk_group[0]], ~lane_group_busy[0][walk_group[0]]};
 
+  // REVERT CONTROL
+  // A revert gives way at a group boundary, in READ before its next read. It
+  // is saved when a down walk is pending and dropped when its own port went
+  // down. A resumed revert passes PICK and HEAD again like a new walk, which
+  // keeps the loop's own next-state logic as it is for down walks.
+  logic        revert_live;       // its port has stayed up since it was claimed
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
+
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
+    end else begin
+      if (state == PICK) begin
+        revert_live <= walk_revert & ~walk_port_down & (walk_resumed ? saved_live : |(reverts & walk_port_select));
+      end else begin
+        revert_live <= revert_live & ~walk_port_down;
+      end
+      saved      <= save | (saved & ~((state == IDLE) & ~walk_start));
+      saved_live <= save ? ~walk_port_down : (saved_live & ~(event_down & (event_port == saved_port)));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (save) begin
+      saved_port  <= walk_port;
+      saved_group <= walk_group;
+      saved_count <= group_count;
+    end
+  end
+
   // The lane-0 copy is preferred. A retry after an uncorrectable entry is
-  // held to the copy not yet read.
+  // held to the copy not yet read. A revert that gives way can still start a
+  // read in that cycle, which nothing takes, so the yield stays off this path.
   always_comb begin
     if (retry) begin
       next_copy = ~read_copy;
@@ -321,13 +523,14 @@
     if (!rst_n) begin
       selector_write <= 1'b0;
     end else begin
-      selector_write <= (state == DECIDE) & ~stale & ~commit_hit & ~entry_double & mark;
+      selector_write <= (state == DECIDE) & ~stale & ~commit_hit & ~entry_double & mark & revert_allowed;
     end
   end
 
   always_ff @(posedge clk) begin
     selector_word_select <= 32'd1 << walk_group[9:5];
     selector_bit_select  <= 32'd1 << walk_group[4:0];
+    selector_value       <= ~walk_revert;
   end
 
   // WALK SEQUENCE
@@ -339,8 +542,9 @@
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
@@ -371,34 +575,65 @@
     if (!rst_n) begin
       walk_request <= 1'b0;
     end else begin
-      walk_request <= (walk_request & ~walk_read)
+      walk_request <= (walk_request & ~walk_read & ~walk_yield)
                     | (((state == HEAD) | (state == DECIDE)) & ~walk_end & ~walk_fail);
     end
   end
 
+  // PICK is also kept in two flops by the kind of walk, so that the state
+  // decode does not fan out to the 64 pending and revert bits.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state       <= IDLE;
-      walk_port   <= 6'd0;
-      walk_group  <= 10'd0;
-      read_copy   <= 1'b0;
-      group_count <= 11'd0;
-      retry       <= 1'b0;
-      stale       <= 1'b0;
+      pick_down   <= 1'b0;
+      pick_revert <= 1'b0;
+    end else begin
+      pick_down   <= walk_start;
+      pick_revert <= (state == IDLE) & ~walk_start & ~saved & revert_ready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state        <= IDLE;
+      walk_port    <= 6'd0;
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
+          end else if (saved) begin
+            walk_port    <= saved_port;
+            walk_revert  <= 1'b1;
+            walk_resumed <= 1'b1;
+            state        <= PICK;
+          end else if (revert_ready) begin
+            walk_port    <= revert_next;
+            walk_revert  <= 1'b1;
+            walk_resumed <= 1'b0;
+            state        <= PICK;
           end
         end
         PICK: begin
-          state <= HEAD;
+          // The revert picked from flops may have been cancelled meanwhile.
+          if (walk_revert && !walk_resumed && !(|(reverts & walk_port_select))) begin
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
@@ -408,7 +643,9 @@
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
@@ -476,7 +713,7 @@
       finished <= 1'b0;
       failed   <= 1'b0;
     end else begin
-      finished <= walk_end | walk_fail;
+      finished <= walk_end | walk_fail | read_drop;
       failed   <= walk_fail;
     end
   end
@@ -510,12 +747,14 @@
   end
 
   // Busy is registered, one cycle behind the state it sums up. A read of it
-  // through the register file takes longer than that.
+  // through the register file takes longer than that. A running timer alone
+  // does not count.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_busy <= 1'b0;
     end else begin
-      walk_busy <= (state != IDLE) | (|pending) | event_down | selector_write | finished;
+      walk_busy <= (state != IDLE) | (|pending) | event_down | selector_write | finished
+                 | (|reverts) | saved | zero_rise;
     end
   end
 

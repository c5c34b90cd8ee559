// Port state, list heads and the fast-reroute walker that flips selectors.
module lfib_walker #(
  parameter int NUM_GROUPS = 1024
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PORT EVENTS
  input  logic                   evt_valid,
  input  logic [5:0]             evt_port,
  input  logic                   evt_up,
  output logic                   evt_ready,

  // LIST HEADS
  input  logic                   head_write,
  input  logic [5:0]             head_port,
  input  logic [10:0]            head_data,          // empty flag, then the first group; 0x400 in reset
  input  logic [63:0]            head_read_select,   // one-hot port of a LIST_HEAD read
  output logic [10:0]            head_read_data,

  // GROUP COMMITS
  input  logic                   commit_valid,
  input  logic                   commit_armed,       // commit_valid but for the lanes' bank use
  input  logic [9:0]             commit_group,
  input  logic [5:0]             commit_port,        // primary port of the new entry
  output logic                   commit_selector,    // 1 if that port is down

  // GROUP TABLE
  input  logic [1:0][1:0]        lane_group_busy,    // [copy][bank]
  output logic                   walk_request,       // waiting to read walk_bank
  output logic                   walk_read,
  output logic                   walk_copy,          // copy read in this cycle
  output logic                   walk_bank,
  output logic [7:0]             walk_word,
  input  logic [1:0][1:0][127:0] group_rdata,        // [copy][bank]

  // SELECTOR WRITE
  output logic                   selector_write,
  output logic [31:0]            selector_word_select,   // one-hot, group[9:5]
  output logic [31:0]            selector_bit_select,    // one-hot, group[4:0]

  // STATUS
  input  logic                   clear_error,
  output logic [63:0]            port_up,
  output logic [63:0]            pending,
  output logic                   walk_busy,
  output logic                   walk_error,
  output logic [1:0]             walk_cause,
  output logic [5:0]             walk_error_port,
  output logic [9:0]             walk_error_group,
  output logic [15:0]            walk_count
);

  localparam logic [10:0] GROUP_LIMIT = 11'(NUM_GROUPS);

  localparam logic [1:0] CAUSE_LINK    = 2'd1;
  localparam logic [1:0] CAUSE_LENGTH  = 2'd2;
  localparam logic [1:0] CAUSE_CORRUPT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    HEAD,
    READ,
    CAPTURE,
    DECIDE
  } walk_state_t;

  walk_state_t state;
  logic [5:0]  walk_port;
  logic [63:0] walk_port_select;

  assign walk_port_select = 64'd1 << walk_port;

  // LIST HEAD REGISTERS
  logic [10:0] heads [64];

  for (genvar port = 0; port < 64; port++) begin : g_head
    logic        enable;
    logic        head_clk;
    logic [10:0] stored;

    assign enable = (head_write & (head_port == 6'(port))) | ~rst_n;

    lfib_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    // The reset value comes in on head_data, which the register file holds
    // at 0x400 during rst_n. The gate is open for the whole reset, so the
    // heads are empty from its second cycle on, and rst_n has no data load here.
    always_ff @(posedge head_clk) begin
      stored <= head_data;
    end

    assign heads[port] = stored;
  end

  always_comb begin
    head_read_data = 11'd0;
    for (int port = 0; port < 64; port++) begin
      head_read_data = head_read_data | (heads[port] & {11{head_read_select[port]}});
    end
  end

  // PORT STATE AND PENDING WALKS
  // Events are registered as they come from the pins and decoded in the next
  // cycle, when they are applied. The ready flop only counts outside reset,
  // and rst_n itself gates the output.
  logic        ready;
  logic        event_down;      // accepted down event
  logic        event_rise;      // accepted up event
  logic [5:0]  event_port;
  logic [7:0]  down_row;        // ports 8r to 8r + 7
  logic [7:0]  up_row;
  logic [7:0]  event_column;    // port within the row
  logic [63:0] down_select;
  logic [63:0] up_select;
  logic        commit_late;     // group commit of the last cycle
  logic [5:0]  commit_late_port;
  logic [63:0] commit_select;
  logic [63:0] head_select;
  logic [63:0] start_select;
  logic        walk_start;
  logic [5:0]  lowest_pending;
  logic [5:0]  last_walked;     // port of the last walk

  assign last_walked = walk_port;

  assign evt_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      event_down <= 1'b0;
      event_rise <= 1'b0;
    end else begin
      ready      <= 1'b1;
      event_down <= evt_valid & ready & ~evt_up;
      event_rise <= evt_valid & ready & evt_up;
    end
  end

  always_ff @(posedge clk) begin
    event_port <= evt_port;
  end

  // The port is decoded as eight rows of eight, with the direction folded
  // into the row select, so that no single flop fans out to all 64 ports.
  assign down_row     = event_down ? (8'd1 << event_port[5:3]) : 8'd0;
  assign up_row       = event_rise ? (8'd1 << event_port[5:3]) : 8'd0;
  assign event_column = 8'd1 << event_port[2:0];

  always_comb begin
    for (int port = 0; port < 64; port++) begin
      down_select[port] = down_row[port / 8] & event_column[port % 8];
      up_select[port]   = up_row[port / 8] & event_column[port % 8];
    end
  end

  // A commit sets its pending bit one cycle late, from registers, which keeps
  // the engine's bank check off the 64 pending flops. The port state is then
  // read a cycle later too. That gives the same bit, because an up event in
  // between clears it anyway and a down event sets it by itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_late <= 1'b0;
    end else begin
      commit_late <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_late_port <= commit_port;
  end

  assign commit_select   = commit_late ? (64'd1 << commit_late_port) : 64'd0;
  assign head_select     = head_write ? (64'd1 << head_port) : 64'd0;
  assign walk_start      = (state == IDLE) & (|pending);
  assign commit_selector = ~port_up[commit_port];

  // The pending bit of a started walk is cleared in its PICK cycle, from the
  // registered port, which keeps the priority pick off the pending flops. A
  // head write or commit in the start cycle is then absorbed by that walk,
  // which reads the head and every group after it.
  assign start_select = (state == PICK) ? walk_port_select : 64'd0;

  // ROUND ROBIN
  // After a walk of port p the next is the lowest pending port above p, or
  // the lowest pending port if none is above, so a port that fails again
  // during its own walk waits for every other pending port. The search runs
  // by rows of eight: the rest of p's row, then the lowest busy row above
  // it, then the lowest busy row of all, and the last two share their
  // searches within the rows. walk_port still holds p in IDLE, and it is
  // 63 after rst_n so that the first pick is the lowest.
  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    lowest_set = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_set = 3'(index);
      end
    end
  endfunction

  function automatic logic [5:0] round_robin(input logic [63:0] ports, input logic [5:0] last);
    logic [7:0]      row_set;         // a port of the row is set
    logic [7:0][2:0] row_lowest;      // its lowest set column
    logic [7:0]      last_row;        // p's row
    logic [7:0]      rows_above;      // rows past p's row
    logic [7:0]      columns_above;   // columns past p's column
    logic [7:0]      rest_of_row;     // set ports of p's row past p
    logic [7:0]      rows_up;         // busy rows past p's row
    logic [2:0]      higher_row;      // the lowest of rows_up
    logic [2:0]      first_row;       // the lowest busy row
    for (int row = 0; row < 8; row++) begin
      row_set[row]    = |ports[8 * row +: 8];
      row_lowest[row] = lowest_set(ports[8 * row +: 8]);
      last_row[row]   = (3'(row) == last[5:3]);
      rows_above[row] = (3'(row) > last[5:3]);
    end
    for (int column = 0; column < 8; column++) begin
      columns_above[column] = (3'(column) > last[2:0]);
      rest_of_row[column]   = 1'b0;
      for (int row = 0; row < 8; row++) begin
        rest_of_row[column] = rest_of_row[column] | (last_row[row] & ports[8 * row + column]);
      end
      rest_of_row[column] = rest_of_row[column] & columns_above[column];
    end
    rows_up    = row_set & rows_above;
    higher_row = lowest_set(rows_up);
    first_row  = lowest_set(row_set);
    if (|rest_of_row) begin
      round_robin = {last[5:3], lowest_set(rest_of_row)};
    end else if (|rows_up) begin
      round_robin = {higher_row, row_lowest[higher_row]};
    end else begin
      round_robin = {first_row, row_lowest[first_row]};
    end
  endfunction

  assign lowest_pending = round_robin(pending, last_walked);

  // An up event clears the pending bit last, so a commit or list-head write
  // in the same cycle cannot leave a walk pending for a port that is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up <= '1;
      pending <= '0;
    end else begin
      for (int port = 0; port < 64; port++) begin
        if (start_select[port]) begin
          pending[port] <= 1'b0;
        end
        if ((commit_select[port] | head_select[port]) & ~port_up[port]) begin
          pending[port] <= 1'b1;
        end
        if (down_select[port] & port_up[port]) begin
          port_up[port] <= 1'b0;
          pending[port] <= 1'b1;
        end
        if (up_select[port] & ~port_up[port]) begin
          port_up[port] <= 1'b1;
          pending[port] <= 1'b0;
        end
      end
    end
  end

  // WALK DATA PATH
  logic [9:0]   walk_group;
  logic [10:0]  group_count;     // groups read in this walk
  logic         retry;           // the next read must go to the other copy
  logic         stale;           // a commit hit the group after it was read
  logic [1:0]   copy_free;
  logic         next_copy;
  logic         read_copy;       // copy of the last read
  logic [10:0]  head_entry;
  logic [127:0] read_word;
  logic [63:0]  raw_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  entry;
  logic         entry_single;
  // verilator lint_on UNUSEDSIGNAL
  logic         entry_double;
  logic         commit_hit;
  logic         next_in_range;
  logic         mark;

  // The list head is fetched into a register in PICK, because the 64-way
  // mux on walk_port is too long to share a cycle with the HEAD decisions.
  // It is an AND-OR on a decoded port, so that no walk_port bit selects in
  // hundreds of mux cells.
  logic [10:0] head_lookup;

  always_comb begin
    head_lookup = 11'd0;
    for (int port = 0; port < 64; port++) begin
      head_lookup = head_lookup | (heads[port] & {11{walk_port_select[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      head_entry <= head_lookup;
    end
  end

  assign copy_free  = {~lane_group_busy[1][walk_group[0]], ~lane_group_busy[0][walk_group[0]]};

  // The lane-0 copy is preferred. A retry after an uncorrectable entry is
  // held to the copy not yet read.
  always_comb begin
    if (retry) begin
      next_copy = ~read_copy;
      walk_read = (state == READ) & copy_free[~read_copy];
    end else begin
      next_copy = ~copy_free[0];
      walk_read = (state == READ) & (|copy_free);
    end
  end

  assign walk_copy    = next_copy;
  assign walk_bank    = walk_group[0];
  assign walk_word    = walk_group[9:2];
  assign read_word    = group_rdata[read_copy][walk_group[0]];

  lfib_secded64_dec u_entry_dec (
    .codeword     (raw_entry),
    .corrected    (entry),
    .single_error (entry_single),
    .double_error (entry_double)
  );

  // Outside READ the walker holds no bank, so a commit of walk_group happens
  // exactly when the engine is armed and neither lane reads that bank. This
  // keeps the engine's bank check, which reads the walker state, out of the
  // walker's own next-state logic.
  assign commit_hit    = commit_armed
                       & ~lane_group_busy[0][walk_group[0]]
                       & ~lane_group_busy[1][walk_group[0]]
                       & (commit_group == walk_group);
  assign next_in_range = ({1'b0, entry[45:36]} < GROUP_LIMIT);
  assign mark          = entry[47] & (entry[29:24] == walk_port);

  // The selector write is registered, which takes the correction off the
  // path into the selector clock gates. Busy covers the cycle it waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selector_write <= 1'b0;
    end else begin
      selector_write <= (state == DECIDE) & ~stale & ~commit_hit & ~entry_double & mark;
    end
  end

  always_ff @(posedge clk) begin
    selector_word_select <= 32'd1 << walk_group[9:5];
    selector_bit_select  <= 32'd1 << walk_group[4:0];
  end

  // WALK SEQUENCE
  logic       walk_end;
  logic       walk_fail;
  logic [1:0] fail_cause;

  always_comb begin
    walk_end   = 1'b0;
    walk_fail  = 1'b0;
    fail_cause = 2'd0;
    if (state == HEAD) begin
      if (head_entry[10]) begin
        walk_end = 1'b1;
      end else if ({1'b0, head_entry[9:0]} >= GROUP_LIMIT) begin
        walk_fail  = 1'b1;
        fail_cause = CAUSE_LINK;
      end
    end
    if ((state == DECIDE) && !stale && !commit_hit) begin
      if (entry_double) begin
        if (retry) begin
          walk_fail  = 1'b1;
          fail_cause = CAUSE_CORRUPT;
        end
      end else if (entry[46]) begin
        walk_end = 1'b1;
      end else if (!next_in_range) begin
        walk_fail  = 1'b1;
        fail_cause = CAUSE_LINK;
      end else if (group_count == GROUP_LIMIT - 11'd1) begin
        walk_fail  = 1'b1;
        fail_cause = CAUSE_LENGTH;
      end
    end
  end

  // walk_request is a flop equal to (state == READ). The engine's commit
  // check reads it, and from a flop it adds one gate to the selector enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_request <= 1'b0;
    end else begin
      walk_request <= (walk_request & ~walk_read)
                    | (((state == HEAD) | (state == DECIDE)) & ~walk_end & ~walk_fail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      walk_port   <= 6'd63;
      walk_group  <= 10'd0;
      read_copy   <= 1'b0;
      group_count <= 11'd0;
      retry       <= 1'b0;
      stale       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (walk_start) begin
            walk_port <= lowest_pending;
            state     <= PICK;
          end
        end
        PICK: begin
          state <= HEAD;
        end
        HEAD: begin
          walk_group  <= head_entry[9:0];
          group_count <= 11'd0;
          retry       <= 1'b0;
          if (walk_end || walk_fail) begin
            state <= IDLE;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          stale <= 1'b0;
          if (walk_read) begin
            read_copy <= next_copy;
            state     <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (commit_hit) begin
            stale <= 1'b1;
          end
          state <= DECIDE;
        end
        DECIDE: begin
          // The link is loaded whenever the entry is good. It is not read
          // again when the walk ends here.
          if (!stale && !commit_hit && !entry_double) begin
            walk_group  <= entry[45:36];
            group_count <= group_count + 11'd1;
          end
          if (stale || commit_hit) begin
            retry <= 1'b0;
            state <= READ;
          end else if (entry_double && !retry) begin
            retry <= 1'b1;
            state <= READ;
          end else if (walk_end || walk_fail) begin
            state <= IDLE;
          end else begin
            retry <= 1'b0;
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ENTRY CAPTURE
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      raw_entry <= walk_group[1] ? read_word[127:64] : read_word[63:0];
    end
  end

  // STATUS
  // The end of a walk is registered before the status registers take it, and
  // busy covers that cycle. walk_port still holds the ended walk's port then,
  // since the next walk loads it at that same edge at the earliest.
  logic        finished;
  logic        failed;
  logic [6:0]  count_low;
  logic [9:0]  count_high;
  logic [15:0] walk_count_next;
  logic [1:0]  failed_cause;
  logic [9:0]  failed_group;

  // The upper ten bits of the count are incremented in parallel and chosen
  // by the carry of the lower six, which keeps the carry chain short.
  assign count_low       = {1'b0, walk_count[5:0]} + 7'd1;
  assign count_high      = walk_count[15:6] + 10'd1;
  assign walk_count_next = {count_low[6] ? count_high : walk_count[15:6], count_low[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      failed   <= 1'b0;
    end else begin
      finished <= walk_end | walk_fail;
      failed   <= walk_fail;
    end
  end

  always_ff @(posedge clk) begin
    failed_cause <= fail_cause;
    failed_group <= (state == HEAD) ? head_entry[9:0] : walk_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_error       <= 1'b0;
      walk_cause       <= 2'd0;
      walk_error_port  <= 6'd0;
      walk_error_group <= 10'd0;
      walk_count       <= 16'd0;
    end else begin
      if (clear_error) begin
        walk_error <= 1'b0;
      end
      if (failed) begin
        walk_error       <= 1'b1;
        walk_cause       <= failed_cause;
        walk_error_port  <= walk_port;
        walk_error_group <= failed_group;
      end
      if (finished) begin
        walk_count <= walk_count_next;
      end
    end
  end

  // Busy is registered, one cycle behind the state it sums up. A read of it
  // through the register file takes longer than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= (state != IDLE) | (|pending) | event_down | selector_write | finished;
    end
  end

endmodule

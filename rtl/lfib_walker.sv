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
  input  logic [10:0]            head_data,          // empty flag, then the first group
  input  logic [63:0]            head_read_select,   // one-hot port of a LIST_HEAD read
  output logic [10:0]            head_read_data,

  // GROUP COMMITS
  input  logic                   commit_valid,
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
  output logic [9:0]             selector_group,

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
    HEAD,
    READ,
    CAPTURE,
    DECIDE
  } walk_state_t;

  walk_state_t state;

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

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        stored <= 11'h400;
      end else begin
        stored <= head_data;
      end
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
  // Events are decoded into flops at the pins and applied in the next cycle,
  // which keeps the port state update off the input budget.
  logic [63:0] event_select;
  logic        event_up;
  logic [63:0] commit_select;
  logic [63:0] head_select;
  logic [63:0] start_select;
  logic        walk_start;
  logic [5:0]  lowest_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_select <= 64'd0;
    end else if (evt_valid && evt_ready) begin
      event_select <= 64'd1 << evt_port;
    end else begin
      event_select <= 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    event_up <= evt_up;
  end

  assign commit_select   = commit_valid ? (64'd1 << commit_port) : 64'd0;
  assign head_select     = head_write ? (64'd1 << head_port) : 64'd0;
  assign walk_start      = (state == IDLE) & (|pending);
  assign start_select    = walk_start ? (pending & (~pending + 64'd1)) : 64'd0;
  assign commit_selector = ~port_up[commit_port];

  always_comb begin
    lowest_pending = 6'd0;
    for (int port = 63; port >= 0; port--) begin
      if (pending[port]) begin
        lowest_pending = 6'(port);
      end
    end
  end

  // An up event clears the pending bit last, so a commit or list-head write
  // in the same cycle cannot leave a walk pending for a port that is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up   <= '1;
      pending   <= '0;
      evt_ready <= 1'b0;
    end else begin
      for (int port = 0; port < 64; port++) begin
        if (start_select[port]) begin
          pending[port] <= 1'b0;
        end
        if ((commit_select[port] | head_select[port]) & ~port_up[port]) begin
          pending[port] <= 1'b1;
        end
        if (event_select[port] & ~event_up & port_up[port]) begin
          port_up[port] <= 1'b0;
          pending[port] <= 1'b1;
        end
        if (event_select[port] & event_up & ~port_up[port]) begin
          port_up[port] <= 1'b1;
          pending[port] <= 1'b0;
        end
      end
      evt_ready <= 1'b1;
    end
  end

  // WALK DATA PATH
  logic [5:0]   walk_port;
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

  assign head_entry = heads[walk_port];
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

  assign walk_request = (state == READ);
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

  assign commit_hit    = commit_valid & (commit_group == walk_group);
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
    selector_group <= walk_group;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      walk_port   <= 6'd0;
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
            state     <= HEAD;
          end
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
      if (walk_fail) begin
        walk_error       <= 1'b1;
        walk_cause       <= fail_cause;
        walk_error_port  <= walk_port;
        walk_error_group <= (state == HEAD) ? head_entry[9:0] : walk_group;
      end
      if (walk_end || walk_fail) begin
        walk_count <= walk_count + 16'd1;
      end
    end
  end

  // Busy is registered, one cycle behind the state it sums up. A read of it
  // through the register file takes longer than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= (state != IDLE) | (|pending) | ((|event_select) & ~event_up) | selector_write;
    end
  end

endmodule

// Register file, error counters and the register access handshake.
module lfib_regs #(
  parameter int NUM_GROUPS = 1024
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,         // registered on clk in the core
  input  logic             scan_en,

  // REGISTER ACCESS
  input  logic             cfg_req,
  input  logic             cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]      cfg_addr,          // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_error,

  // WINDOW
  output logic [19:0]      win_base,
  output logic [7:0]       win_next_high,
  output logic [12:0]      win_end_low,
  output logic             win_end_wraps,

  // TABLE ACCESS ENGINE
  output logic             engine_start,
  output logic             engine_group,
  output logic             engine_write,
  output logic [12:0]      engine_index,
  output logic [56:0]      engine_data,
  output logic [5:0]       engine_port,        // primary port of a group write
  output logic [15:0]      inject,
  input  logic             engine_done,
  input  logic             engine_error,
  input  logic [56:0]      engine_read_data,
  input  logic             engine_committed,

  // WALKER
  output logic             head_write,
  output logic [5:0]       head_port,
  output logic [10:0]      head_data,
  output logic [63:0]      head_read_select,  // one-hot port of a LIST_HEAD read
  input  logic [10:0]      head_read_data,
  output logic             clear_walk_error,
  input  logic             walk_busy,
  input  logic             walk_error,
  input  logic [1:0]       walk_cause,
  input  logic [5:0]       walk_error_port,
  input  logic [9:0]       walk_error_group,
  input  logic [15:0]      walk_count,
  input  logic [63:0]      port_up,
  input  logic [63:0]      pending,

  // SELECTOR
  output logic [31:0]      selector_select,   // one-hot word of a SELECTOR read
  input  logic [31:0]      selector_data,

  // LOOKUP ERROR EVENTS
  input  logic [1:0]       label_corrected,
  input  logic [1:0]       label_uncorrectable,
  input  logic [1:0][12:0] label_error_index,
  input  logic [1:0]       group_corrected,
  input  logic [1:0]       group_uncorrectable,
  input  logic [1:0][9:0]  group_error_index
);

  localparam logic [31:0] BLOCK_ID       = 32'h4C46_4942;
  localparam logic [31:0] BLOCK_REVISION = 32'd1;
  localparam logic [10:0] GROUP_LIMIT    = 11'(NUM_GROUPS);

  typedef enum logic [4:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_REVISION,
    SELECT_WIN_BASE,
    SELECT_WIN_SIZE,
    SELECT_ERR_INJECT,
    SELECT_WALK_STATUS,
    SELECT_WALK_COUNT,
    SELECT_LABEL_CORRECTED,
    SELECT_LABEL_UNCORRECTABLE,
    SELECT_LABEL_ERROR_ADDR,
    SELECT_GROUP_CORRECTED,
    SELECT_GROUP_UNCORRECTABLE,
    SELECT_GROUP_ERROR_ADDR,
    SELECT_PORT_STATE_LOW,
    SELECT_PORT_STATE_HIGH,
    SELECT_PENDING_LOW,
    SELECT_PENDING_HIGH,
    SELECT_NUM_GROUPS,
    SELECT_LIST_HEAD,
    SELECT_SELECTOR,
    SELECT_HOLDOFF,
    SELECT_GROUP_LOW,
    SELECT_GROUP_HIGH,
    SELECT_LABEL
  } register_select_t;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    TABLE,
    HOLD
  } access_state_t;

  access_state_t    state;
  register_select_t decoded;
  register_select_t target;
  logic             target_label;       // target is SELECT_LABEL, for the wide request muxes
  logic             target_read_only;
  logic             acked;              // the answer of this access, cleared by rst_n
  logic             answered;           // copy of acked that holds the answer flops
  logic             answer_kept;        // an answer that outlives rst_n
  logic             rejecting;
  logic             read_only;
  logic             rejected;
  logic             alive;

  assign alive = rst_n & axi_rst_n;

  // ADDRESS DECODE
  always_comb begin
    decoded   = SELECT_NONE;
    read_only = 1'b0;
    if (cfg_addr[15]) begin
      decoded = SELECT_LABEL;
    end else if (cfg_addr[15:13] == 3'b010) begin
      if ({1'b0, cfg_addr[12:3]} < GROUP_LIMIT) begin
        decoded = cfg_addr[2] ? SELECT_GROUP_HIGH : SELECT_GROUP_LOW;
      end
    end else if (cfg_addr[15:8] == 8'h04) begin
      decoded = SELECT_LIST_HEAD;
    end else if (cfg_addr[15:7] == 9'h00C) begin
      decoded   = SELECT_SELECTOR;
      read_only = 1'b1;
    end else if (cfg_addr[15:8] == 8'h08) begin
      decoded = SELECT_HOLDOFF;
    end else if (cfg_addr[15:7] == 9'h000) begin
      case (cfg_addr[6:2])
        5'd0: begin
          decoded   = SELECT_ID;
          read_only = 1'b1;
        end
        5'd1: begin
          decoded   = SELECT_REVISION;
          read_only = 1'b1;
        end
        5'd2:  decoded = SELECT_WIN_BASE;
        5'd3:  decoded = SELECT_WIN_SIZE;
        5'd4:  decoded = SELECT_ERR_INJECT;
        5'd5:  decoded = SELECT_WALK_STATUS;
        5'd6: begin
          decoded   = SELECT_WALK_COUNT;
          read_only = 1'b1;
        end
        5'd8:  decoded = SELECT_LABEL_CORRECTED;
        5'd9:  decoded = SELECT_LABEL_UNCORRECTABLE;
        5'd10: decoded = SELECT_LABEL_ERROR_ADDR;
        5'd12: decoded = SELECT_GROUP_CORRECTED;
        5'd13: decoded = SELECT_GROUP_UNCORRECTABLE;
        5'd14: decoded = SELECT_GROUP_ERROR_ADDR;
        5'd16: begin
          decoded   = SELECT_PORT_STATE_LOW;
          read_only = 1'b1;
        end
        5'd17: begin
          decoded   = SELECT_PORT_STATE_HIGH;
          read_only = 1'b1;
        end
        5'd18: begin
          decoded   = SELECT_PENDING_LOW;
          read_only = 1'b1;
        end
        5'd19: begin
          decoded   = SELECT_PENDING_HIGH;
          read_only = 1'b1;
        end
        5'd20: begin
          decoded   = SELECT_NUM_GROUPS;
          read_only = 1'b1;
        end
        default: decoded = SELECT_NONE;
      endcase
    end
  end

  // ACCESS SEQUENCE
  logic write_access;
  logic table_access;
  logic respond;
  logic [31:0] register_rdata;

  // Every register that a write reaches has its own rst_n clear, which wins,
  // so only the AXI reset has to hold writes off here.
  assign write_access = (state == ACCESS) & ~rejected & cfg_write & axi_rst_n;
  assign table_access = (target == SELECT_LABEL)
                      | (target == SELECT_GROUP_HIGH)
                      | ((target == SELECT_GROUP_LOW) & ~cfg_write);
  assign respond      = ((state == ACCESS) & ~engine_start)
                      | ((state == TABLE) & engine_done);

  // The address is decoded on the way into DECODE, and the access checks
  // follow in DECODE from the registered target. That keeps the decode and
  // the checks out of one cycle on the path from the AXI side.
  assign rejecting    = (target == SELECT_NONE)
                      | (cfg_write & (cfg_wstrb != 4'b1111))
                      | (cfg_write & target_read_only);

  // The engine start is a flop, set as the access enters ACCESS, so that it
  // reaches the engine early in the cycle. In ACCESS it is exactly the
  // table access that is not rejected, so the answer decode uses it too.
  always_ff @(posedge clk) begin
    if (!alive) begin
      engine_start <= 1'b0;
    end else begin
      engine_start <= (state == DECODE) & ~rejecting & table_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!alive) begin
      state            <= IDLE;
      target           <= SELECT_NONE;
      target_label     <= 1'b0;
      target_read_only <= 1'b0;
      rejected         <= 1'b0;
      acked            <= 1'b0;
      answered         <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req && !cfg_ack) begin
            target           <= decoded;
            target_label     <= (decoded == SELECT_LABEL);
            target_read_only <= read_only;
            state            <= DECODE;
          end
        end
        DECODE: begin
          rejected <= rejecting;
          state    <= ACCESS;
        end
        ACCESS: begin
          if (engine_start) begin
            state <= TABLE;
          end
        end
        TABLE: begin
        end
        HOLD: begin
          if (!cfg_req) begin
            acked    <= 1'b0;
            answered <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (respond) begin
        acked    <= 1'b1;
        answered <= 1'b1;
        state    <= HOLD;
      end
    end
  end

  // KEPT ANSWER
  // An answer given before rst_n stands until the AXI side takes it, and so
  // does the answer of a table access that the engine ends as rst_n comes.
  // Its write has landed, so a reset must not turn it into SLVERR. rst_n
  // meets this flop at its last gates, away from the access sequence.
  always_ff @(posedge clk) begin
    answer_kept <= axi_rst_n & cfg_req
                 & (answer_kept | (~rst_n & (acked | ((state == TABLE) & engine_done))));
  end

  assign cfg_ack = acked | answer_kept;

  // The answer follows its sources until cfg_ack rises and freezes with it,
  // because the AXI side only reads it while cfg_ack is 1. So neither the
  // answer decode nor a reset has to reach these 33 flops. Their enable is
  // made from a copy of acked, which keeps the AXI side's load on cfg_ack
  // small.
  // engine_done only pulses in TABLE, which tells a table answer from a
  // direct one.
  logic answer_error;

  assign answer_error = engine_done ? engine_error : rejected;

  always_ff @(posedge clk) begin
    if (!answered && !answer_kept) begin
      cfg_error <= answer_error;
      cfg_rdata <= (answer_error || cfg_write) ? 32'd0 : register_rdata;
    end
  end

  // TABLE REQUESTS
  logic [31:0] staged_low;

  assign engine_group = ~target_label;
  assign engine_write = cfg_write;
  assign engine_index = target_label ? cfg_addr[14:2] : {3'd0, cfg_addr[12:3]};
  assign engine_data  = target_label ? {25'd0, cfg_wdata} : {cfg_wdata[24:0], staged_low};

  // A group write's primary port lies in the staged low word. Taken from
  // there, it keeps the label write's data off the selector inputs, which
  // a group commit alone writes.
  assign engine_port  = staged_low[29:24];

  // CONFIGURATION REGISTERS
  logic        win_base_write;
  logic        win_size_write;
  logic        inject_write;
  logic        staged_write;
  logic        win_base_clk;
  logic        win_size_clk;
  logic        inject_clk;
  logic        staged_clk;
  logic [13:0] win_size;

  assign win_base_write = write_access & (target == SELECT_WIN_BASE);
  assign win_size_write = write_access & (target == SELECT_WIN_SIZE);
  assign inject_write   = write_access & (target == SELECT_ERR_INJECT);
  assign staged_write   = write_access & (target == SELECT_GROUP_LOW);

  lfib_clock_gate u_gate_win_base (
    .clk         (clk),
    .enable      (win_base_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win_base_clk)
  );

  lfib_clock_gate u_gate_win_size (
    .clk         (clk),
    .enable      (win_size_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win_size_clk)
  );

  lfib_clock_gate u_gate_inject (
    .clk         (clk),
    .enable      (inject_write | engine_committed | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  lfib_clock_gate u_gate_staged (
    .clk         (clk),
    .enable      (staged_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge win_base_clk) begin
    if (!rst_n) begin
      win_base <= 20'd0;
    end else begin
      win_base <= cfg_wdata[19:0];
    end
  end

  always_ff @(posedge win_size_clk) begin
    if (!rst_n) begin
      win_size <= 14'd0;
    end else begin
      win_size <= cfg_wdata[13:0];
    end
  end

  // The injection register clears on a commit, which never meets a write to
  // it because the register file runs one access at a time.
  always_ff @(posedge inject_clk) begin
    if (!rst_n || engine_committed) begin
      inject <= 16'd0;
    end else begin
      inject <= {cfg_wdata[17:16], cfg_wdata[14:8], cfg_wdata[6:0]};
    end
  end

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      staged_low <= 32'd0;
    end else begin
      staged_low <= cfg_wdata;
    end
  end

  // The window bounds are kept in flops so that the lanes compare against
  // registers. A WIN_BASE write loads them from the written base at the edge
  // that loads win_base, so the lanes see the new base and the new end in
  // the same cycle. A WIN_SIZE write reaches them two cycles after the write,
  // with the base unchanged, long before the write response reaches the AXI
  // pins. Either way a lookup meets the old window or the new one, never a
  // mix. The base write is known in DECODE, and a flop set there selects
  // the written base in ACCESS, as engine_start does, which keeps the AXI
  // side's request decode off the end adder. With axi_rst_n it equals
  // win_base_write.
  logic        win_base_loading;
  logic [13:0] win_limit;
  logic [19:0] win_end_base;
  logic [13:0] win_end_sum;

  always_ff @(posedge clk) begin
    if (!alive) begin
      win_base_loading <= 1'b0;
    end else begin
      win_base_loading <= (state == DECODE) & ~rejecting & cfg_write & (target == SELECT_WIN_BASE);
    end
  end

  assign win_end_base = (win_base_loading & axi_rst_n) ? cfg_wdata[19:0] : win_base;
  assign win_end_sum  = {1'b0, win_end_base[12:0]} + win_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_limit     <= 14'd0;
      win_next_high <= 8'd1;
      win_end_low   <= 13'd0;
      win_end_wraps <= 1'b0;
    end else begin
      win_limit     <= (win_size > 14'd8192) ? 14'd8192 : win_size;
      win_next_high <= {1'b0, win_end_base[19:13]} + 8'd1;
      win_end_low   <= win_end_sum[12:0];
      win_end_wraps <= win_end_sum[13];
    end
  end

  // WALKER AND LIST HEADS
  // A list-head write reaches the walker one cycle after the access, so the
  // port decode there starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write <= 1'b0;
    end else begin
      head_write <= write_access & (target == SELECT_LIST_HEAD);
    end
  end

  // head_data also carries the reset value of the list heads (empty), which
  // the walker loads while rst_n holds their clock gates open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data <= 11'h400;
    end else begin
      head_data <= {cfg_wdata[16], cfg_wdata[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    head_port <= cfg_addr[7:2];
  end

  assign clear_walk_error = write_access & (target == SELECT_WALK_STATUS) & cfg_wdata[1];

  // ERROR COUNTERS
  logic [15:0] label_corrected_count;
  logic [15:0] label_uncorrectable_count;
  logic [15:0] group_corrected_count;
  logic [15:0] group_uncorrectable_count;
  logic [14:0] label_error_address;   // valid, lane, index
  logic [11:0] group_error_address;   // valid, lane, group

  // The upper ten bits are incremented in parallel and chosen by the carry
  // of the lower six, which keeps the events off a 16-bit carry chain.
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] events);
    logic [6:0]  low;
    logic [10:0] high;
    low  = {1'b0, count[5:0]} + {6'd0, events[0]} + {6'd0, events[1]};
    high = {1'b0, count[15:6]} + 11'd1;
    if (!low[6]) begin
      return {count[15:6], low[5:0]};
    end else if (high[10]) begin
      return 16'hFFFF;
    end else begin
      return {high[9:0], low[5:0]};
    end
  endfunction

  // Lookup events are registered here first, because they come from the
  // far ends of both lanes.
  logic [1:0]       label_corrected_event;
  logic [1:0]       label_uncorrectable_event;
  logic [1:0]       group_corrected_event;
  logic [1:0]       group_uncorrectable_event;
  logic [1:0][12:0] label_event_index;
  logic [1:0][9:0]  group_event_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_corrected_event     <= 2'd0;
      label_uncorrectable_event <= 2'd0;
      group_corrected_event     <= 2'd0;
      group_uncorrectable_event <= 2'd0;
    end else begin
      label_corrected_event     <= label_corrected;
      label_uncorrectable_event <= label_uncorrectable;
      group_corrected_event     <= group_corrected;
      group_uncorrectable_event <= group_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    label_event_index <= label_error_index;
    group_event_index <= group_error_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_corrected_count     <= 16'd0;
      label_uncorrectable_count <= 16'd0;
      group_corrected_count     <= 16'd0;
      group_uncorrectable_count <= 16'd0;
      label_error_address       <= 15'd0;
      group_error_address       <= 12'd0;
    end else begin
      label_corrected_count     <= saturating_add(label_corrected_count, label_corrected_event);
      label_uncorrectable_count <= saturating_add(label_uncorrectable_count, label_uncorrectable_event);
      group_corrected_count     <= saturating_add(group_corrected_count, group_corrected_event);
      group_uncorrectable_count <= saturating_add(group_uncorrectable_count, group_uncorrectable_event);
      if (label_uncorrectable_event[0]) begin
        label_error_address <= {2'b10, label_event_index[0]};
      end else if (label_uncorrectable_event[1]) begin
        label_error_address <= {2'b11, label_event_index[1]};
      end
      if (group_uncorrectable_event[0]) begin
        group_error_address <= {2'b10, group_event_index[0]};
      end else if (group_uncorrectable_event[1]) begin
        group_error_address <= {2'b11, group_event_index[1]};
      end
      if (write_access) begin
        case (target)
          SELECT_LABEL_CORRECTED:     label_corrected_count     <= 16'd0;
          SELECT_LABEL_UNCORRECTABLE: label_uncorrectable_count <= 16'd0;
          SELECT_LABEL_ERROR_ADDR:    label_error_address       <= 15'd0;
          SELECT_GROUP_CORRECTED:     group_corrected_count     <= 16'd0;
          SELECT_GROUP_UNCORRECTABLE: group_uncorrectable_count <= 16'd0;
          SELECT_GROUP_ERROR_ADDR:    group_error_address       <= 12'd0;
          default: begin
          end
        endcase
      end
    end
  end

  // READ DATA
  // The list-head and selector muxes take two cycles, a one-hot select and
  // then the data, because their index comes straight from the AXI side.
  // The address holds while cfg_req is 1, so both load in every cycle.
  logic [10:0] head_read_registered;
  logic [31:0] selector_registered;

  always_ff @(posedge clk) begin
    selector_select      <= 32'd1 << cfg_addr[6:2];
    head_read_select     <= 64'd1 << cfg_addr[7:2];
    head_read_registered <= head_read_data;
    selector_registered  <= selector_data;
  end

  // The read mux is an AND-OR on a one-hot copy of the target, registered a
  // cycle after it. The answer is first taken in ACCESS, when the copy is
  // already valid, and the deep decode of the target stays off cfg_rdata.
  logic [24:0] read_select;
  logic [31:0] sources [25];

  always_ff @(posedge clk) begin
    read_select <= 25'd1 << target;
  end

  always_comb begin
    sources = '{default: 32'd0};
    sources[SELECT_ID]                  = BLOCK_ID;
    sources[SELECT_REVISION]            = BLOCK_REVISION;
    sources[SELECT_WIN_BASE]            = {12'd0, win_base};
    sources[SELECT_WIN_SIZE]            = {18'd0, win_size};
    sources[SELECT_ERR_INJECT]          = {14'd0, inject[15:14], 1'b0, inject[13:7], 1'b0, inject[6:0]};
    sources[SELECT_WALK_STATUS]         = {6'd0, walk_error_group, 6'd0, walk_error_port, walk_cause, walk_error, walk_busy};
    sources[SELECT_WALK_COUNT]          = {16'd0, walk_count};
    sources[SELECT_LABEL_CORRECTED]     = {16'd0, label_corrected_count};
    sources[SELECT_LABEL_UNCORRECTABLE] = {16'd0, label_uncorrectable_count};
    sources[SELECT_LABEL_ERROR_ADDR]    = {label_error_address[14], 14'd0, label_error_address[13], 3'd0, label_error_address[12:0]};
    sources[SELECT_GROUP_CORRECTED]     = {16'd0, group_corrected_count};
    sources[SELECT_GROUP_UNCORRECTABLE] = {16'd0, group_uncorrectable_count};
    sources[SELECT_GROUP_ERROR_ADDR]    = {group_error_address[11], 14'd0, group_error_address[10], 6'd0, group_error_address[9:0]};
    sources[SELECT_PORT_STATE_LOW]      = port_up[31:0];
    sources[SELECT_PORT_STATE_HIGH]     = port_up[63:32];
    sources[SELECT_PENDING_LOW]         = pending[31:0];
    sources[SELECT_PENDING_HIGH]        = pending[63:32];
    sources[SELECT_NUM_GROUPS]          = {20'd0, 12'(NUM_GROUPS)};
    sources[SELECT_LIST_HEAD]           = {15'd0, head_read_registered[10], 6'd0, head_read_registered[9:0]};
    sources[SELECT_SELECTOR]            = selector_registered;
    sources[SELECT_GROUP_LOW]           = engine_read_data[31:0];
    sources[SELECT_GROUP_HIGH]          = {7'd0, engine_read_data[56:32]};
    sources[SELECT_LABEL]               = engine_read_data[31:0];
  end

  always_comb begin
    register_rdata = 32'd0;
    for (int select = 0; select < 25; select++) begin
      register_rdata = register_rdata | (sources[select] & {32{read_select[select]}});
    end
  end

endmodule

// One lookup lane, from the request pins to the result pins in eight stages.
module lfib_lane #(
  parameter int NUM_GROUPS = 1024
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST AND RESULT
  input  logic                  req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           req_shim,   // the label is bits 31:12
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]           req_ctx,
  output logic                  rsp_valid,
  output logic [1:0]            rsp_op,
  output logic [19:0]           rsp_label,
  output logic [11:0]           rsp_nhop,
  output logic [63:0]           rsp_ctx,

  // WINDOW
  input  logic [19:0]           win_base,
  input  logic [7:0]            win_next_high,   // base[19:13] plus 1
  input  logic [12:0]           win_end_low,     // base plus limit, bits 12:0
  input  logic                  win_end_wraps,   // base plus limit carries out of bit 12

  // LABEL TABLE COPY
  output logic                  label_read,
  output logic [1:0]            label_bank,
  output logic [10:0]           label_word,
  input  logic [3:0][38:0]      label_rdata,

  // GROUP TABLE COPY
  output logic                  group_read,
  output logic [9:0]            group_index,
  input  logic [1:0][127:0]     group_rdata,

  // SELECTOR
  output logic [4:0]            selector_word_index,
  input  logic [31:0]           selector_word,

  // ERROR EVENTS
  output logic                  label_corrected,
  output logic                  label_uncorrectable,
  output logic [12:0]           label_error_index,
  output logic                  group_corrected,
  output logic                  group_uncorrectable,
  output logic [9:0]            group_error_index
);

  localparam logic [1:0] OP_SWAP = 2'd0;
  localparam logic [1:0] OP_POP  = 2'd1;
  localparam logic [1:0] OP_PUNT = 2'd2;
  localparam logic [1:0] OP_DROP = 2'd3;
  localparam logic [10:0] GROUP_LIMIT = 11'(NUM_GROUPS);

  // STAGE CONTROL
  // Valid and read flags run on the free clock with a reset. A label read
  // flag implies the stage is valid, and a group read flag implies both.
  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic c7_valid;
  logic c7_context_valid;   // copy of c7_valid for the context bits
  logic c2_label_read;
  logic c3_label_read;
  logic c4_label_read;
  logic c5_label_read;
  logic c6_label_read;
  logic c7_label_read;
  logic c5_group_read;
  logic c6_group_read;
  logic c7_group_read;
  logic c5_label_corrected;
  logic c5_label_uncorrectable;
  logic c8_group_corrected;
  logic c8_group_uncorrectable;

  // STAGE CLOCKS
  logic c1_clk;
  logic c2_clk;
  logic c3_clk;
  logic c4_clk;
  logic c5_clk;
  logic c6_clk;
  logic c7_clk;
  logic c8_clk;
  logic c8_enable;

  assign c8_enable = c7_valid | rsp_valid | ~rst_n;

  lfib_clock_gate u_gate_c1 (.clk(clk), .enable(req_valid), .test_enable(scan_en), .gated_clk(c1_clk));
  lfib_clock_gate u_gate_c2 (.clk(clk), .enable(c1_valid),  .test_enable(scan_en), .gated_clk(c2_clk));
  lfib_clock_gate u_gate_c3 (.clk(clk), .enable(c2_valid),  .test_enable(scan_en), .gated_clk(c3_clk));
  lfib_clock_gate u_gate_c4 (.clk(clk), .enable(c3_valid),  .test_enable(scan_en), .gated_clk(c4_clk));
  lfib_clock_gate u_gate_c5 (.clk(clk), .enable(c4_valid),  .test_enable(scan_en), .gated_clk(c5_clk));
  lfib_clock_gate u_gate_c6 (.clk(clk), .enable(c5_valid),  .test_enable(scan_en), .gated_clk(c6_clk));
  lfib_clock_gate u_gate_c7 (.clk(clk), .enable(c6_valid),  .test_enable(scan_en), .gated_clk(c7_clk));
  lfib_clock_gate u_gate_c8 (.clk(clk), .enable(c8_enable), .test_enable(scan_en), .gated_clk(c8_clk));

  // C1 CAPTURE
  logic [19:0] c1_label;
  logic [63:0] c1_ctx;

  always_ff @(posedge c1_clk) begin
    c1_label <= req_shim[31:12];
    c1_ctx   <= req_ctx;
  end

  // C2 WINDOW AND LABEL ADDRESS
  logic        label_reserved;
  logic        high_same;
  logic        high_next;
  logic        low_above;
  logic        low_below;
  logic        in_window;
  logic [12:0] offset;
  logic [12:0] c2_offset;
  logic [63:0] c2_ctx;

  // The window holds at most 8,192 labels, so a label in it has the upper
  // bits of the base or of the base plus one. That leaves two 13-bit
  // compares against registers instead of two full-width ones.
  assign label_reserved = (c1_label[19:4] == 16'd0);
  assign high_same      = (c1_label[19:13] == win_base[19:13]);
  assign high_next      = ({1'b0, c1_label[19:13]} == win_next_high);
  assign low_above      = (c1_label[12:7] > win_base[12:7])
                        | ((c1_label[12:7] == win_base[12:7]) & (c1_label[6:0] >= win_base[6:0]));
  assign low_below      = (c1_label[12:7] < win_end_low[12:7])
                        | ((c1_label[12:7] == win_end_low[12:7]) & (c1_label[6:0] < win_end_low[6:0]));
  assign in_window      = (high_same & low_above & (win_end_wraps | low_below))
                        | (high_next & win_end_wraps & low_below);
  assign offset         = c1_label[12:0] - win_base[12:0];

  always_ff @(posedge c2_clk) begin
    c2_offset <= offset;
    c2_ctx    <= c1_ctx;
  end

  assign label_read = c2_label_read;
  assign label_bank = c2_offset[1:0];
  assign label_word = c2_offset[12:2];

  // C3 LABEL MACRO ACCESS
  logic [12:0] c3_offset;
  logic [63:0] c3_ctx;

  always_ff @(posedge c3_clk) begin
    c3_offset <= c2_offset;
    c3_ctx    <= c2_ctx;
  end

  // C4 LABEL BANK SELECT
  logic [38:0] c4_raw;
  logic [12:0] c4_offset;
  logic [63:0] c4_ctx;

  always_ff @(posedge c4_clk) begin
    c4_raw    <= label_rdata[c3_offset[1:0]];
    c4_offset <= c3_offset;
    c4_ctx    <= c3_ctx;
  end

  // C5 LABEL CORRECTION
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] label_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic        label_single;
  logic        label_double;
  logic        label_drop;
  logic [19:0] c5_out_label;
  logic        c5_pop;
  logic [9:0]  c5_group;
  logic [12:0] c5_offset;
  logic [63:0] c5_ctx;

  lfib_secded39_dec u_label_dec (
    .codeword     (c4_raw),
    .corrected    (label_entry),
    .single_error (label_single),
    .double_error (label_double)
  );

  assign label_drop = label_double
                    | ~label_entry[31]
                    | label_entry[10]
                    | ({1'b0, label_entry[9:0]} >= GROUP_LIMIT);

  always_ff @(posedge c5_clk) begin
    c5_out_label <= label_entry[30:11];
    c5_pop       <= (label_entry[30:11] == 20'd3);
    c5_group     <= label_entry[9:0];
    c5_offset    <= c4_offset;
    c5_ctx       <= c4_ctx;
  end

  assign label_corrected     = c5_label_corrected;
  assign label_uncorrectable = c5_label_uncorrectable;
  assign label_error_index   = c5_offset;

  // C6 GROUP MACRO ACCESS AND SELECTOR WORD
  logic [19:0] c6_out_label;
  logic        c6_pop;
  logic [9:0]  c6_group;
  logic [31:0] c6_selector_word;
  logic [63:0] c6_ctx;

  assign group_read          = c5_group_read;
  assign group_index         = c5_group;
  assign selector_word_index = c5_group[9:5];

  always_ff @(posedge c6_clk) begin
    c6_out_label     <= c5_out_label;
    c6_pop           <= c5_pop;
    c6_group         <= c5_group;
    c6_selector_word <= selector_word;
    c6_ctx           <= c5_ctx;
  end

  // C7 GROUP BANK AND HALF SELECT
  logic [127:0] group_word;
  logic [63:0]  c7_raw;
  logic         c7_selector;
  logic [19:0]  c7_out_label;
  logic         c7_pop;
  logic [9:0]   c7_group;
  logic [63:0]  c7_ctx;

  assign group_word = group_rdata[c6_group[0]];

  always_ff @(posedge c7_clk) begin
    c7_raw       <= c6_group[1] ? group_word[127:64] : group_word[63:0];
    c7_selector  <= c6_selector_word[c6_group[4:0]];
    c7_out_label <= c6_out_label;
    c7_pop       <= c6_pop;
    c7_group     <= c6_group;
    c7_ctx       <= c6_ctx;
  end

  // C8 GROUP CORRECTION AND RESULT
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] group_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic        group_single;
  logic        group_double;
  logic        forward;
  logic [1:0]  result_op;
  logic [11:0] result_nhop;
  logic [9:0]  c8_group;

  lfib_secded64_dec u_group_dec (
    .codeword     (c7_raw),
    .corrected    (group_entry),
    .single_error (group_single),
    .double_error (group_double)
  );

  assign forward     = c7_group_read & ~group_double & group_entry[47];
  assign result_nhop = c7_selector ? group_entry[23:12] : group_entry[11:0];

  always_comb begin
    if (!c7_label_read) begin
      result_op = OP_PUNT;
    end else if (!forward) begin
      result_op = OP_DROP;
    end else if (c7_pop) begin
      result_op = OP_POP;
    end else begin
      result_op = OP_SWAP;
    end
  end

  // The result registers load zeros whenever no result follows, so the pins
  // read 0 between results and after reset. The context has its own copy of
  // the valid flag, which keeps the clear of the late result fields to 34
  // loads.
  always_ff @(posedge c8_clk) begin
    if (!rst_n || !c7_valid) begin
      rsp_op    <= 2'd0;
      rsp_label <= 20'd0;
      rsp_nhop  <= 12'd0;
    end else begin
      rsp_op    <= result_op;
      rsp_label <= forward ? c7_out_label : 20'd0;
      rsp_nhop  <= forward ? result_nhop : 12'd0;
    end
    c8_group <= c7_group;
  end

  always_ff @(posedge c8_clk) begin
    if (!rst_n || !c7_context_valid) begin
      rsp_ctx <= 64'd0;
    end else begin
      rsp_ctx <= c7_ctx;
    end
  end

  assign group_corrected     = c8_group_corrected;
  assign group_uncorrectable = c8_group_uncorrectable;
  assign group_error_index   = c8_group;

  // VALID AND READ FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid               <= 1'b0;
      c2_valid               <= 1'b0;
      c3_valid               <= 1'b0;
      c4_valid               <= 1'b0;
      c5_valid               <= 1'b0;
      c6_valid               <= 1'b0;
      c7_valid               <= 1'b0;
      c7_context_valid       <= 1'b0;
      rsp_valid              <= 1'b0;
      c2_label_read          <= 1'b0;
      c3_label_read          <= 1'b0;
      c4_label_read          <= 1'b0;
      c5_label_read          <= 1'b0;
      c6_label_read          <= 1'b0;
      c7_label_read          <= 1'b0;
      c5_group_read          <= 1'b0;
      c6_group_read          <= 1'b0;
      c7_group_read          <= 1'b0;
      c5_label_corrected     <= 1'b0;
      c5_label_uncorrectable <= 1'b0;
      c8_group_corrected     <= 1'b0;
      c8_group_uncorrectable <= 1'b0;
    end else begin
      c1_valid               <= req_valid;
      c2_valid               <= c1_valid;
      c3_valid               <= c2_valid;
      c4_valid               <= c3_valid;
      c5_valid               <= c4_valid;
      c6_valid               <= c5_valid;
      c7_valid               <= c6_valid;
      c7_context_valid       <= c6_valid;
      rsp_valid              <= c7_valid;
      c2_label_read          <= c1_valid & ~label_reserved & in_window;
      c3_label_read          <= c2_label_read;
      c4_label_read          <= c3_label_read;
      c5_label_read          <= c4_label_read;
      c6_label_read          <= c5_label_read;
      c7_label_read          <= c6_label_read;
      c5_group_read          <= c4_label_read & ~label_drop;
      c6_group_read          <= c5_group_read;
      c7_group_read          <= c6_group_read;
      c5_label_corrected     <= c4_label_read & label_single;
      c5_label_uncorrectable <= c4_label_read & label_double;
      c8_group_corrected     <= c7_group_read & group_single;
      c8_group_uncorrectable <= c7_group_read & group_double;
    end
  end

endmodule

// Core of the label forwarding table, everything on the core clock.
module lfib_core #(
  parameter int NUM_GROUPS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // LANE 0
  input  logic        req0_valid,
  input  logic [31:0] req0_shim,
  input  logic [63:0] req0_ctx,
  output logic        rsp0_valid,
  output logic [1:0]  rsp0_op,
  output logic [19:0] rsp0_label,
  output logic [11:0] rsp0_nhop,
  output logic [63:0] rsp0_ctx,

  // LANE 1
  input  logic        req1_valid,
  input  logic [31:0] req1_shim,
  input  logic [63:0] req1_ctx,
  output logic        rsp1_valid,
  output logic [1:0]  rsp1_op,
  output logic [19:0] rsp1_label,
  output logic [11:0] rsp1_nhop,
  output logic [63:0] rsp1_ctx,

  // PORT EVENTS
  input  logic        evt_valid,
  input  logic [5:0]  evt_port,
  input  logic        evt_up,
  output logic        evt_ready,

  // REGISTER ACCESS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error
);

  // AXI RESET
  // axi_rst_n is registered once before the engine and the register file use
  // it, to keep the port off the commit decode. An access can therefore still
  // commit in the first clk cycle of the AXI reset, which the AXI side never
  // answers.
  logic axi_rst_n_registered;

  always_ff @(posedge clk) begin
    axi_rst_n_registered <= axi_rst_n;
  end

  // WINDOW
  logic [19:0] win_base;
  logic [7:0]  win_next_high;
  logic [12:0] win_end_low;
  logic        win_end_wraps;

  // LANE SIDE OF THE TABLES
  logic [1:0]            lane_label_read;
  logic [1:0][1:0]       lane_label_bank;
  logic [1:0][10:0]      lane_label_word;
  logic [1:0]            lane_group_read;
  logic [1:0][9:0]       lane_group_index;
  logic [1:0][4:0]       lane_selector_index;
  logic [1:0][31:0]      lane_selector_word;
  logic [1:0][3:0][38:0] label_rdata;        // [copy][bank]
  logic [1:0][1:0][127:0] group_rdata;       // [copy][bank]

  // LOOKUP ERROR EVENTS
  logic [1:0]       label_corrected;
  logic [1:0]       label_uncorrectable;
  logic [1:0][12:0] label_error_index;
  logic [1:0]       group_corrected;
  logic [1:0]       group_uncorrectable;
  logic [1:0][9:0]  group_error_index;

  // LANES
  lfib_lane #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_lane0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_valid           (req0_valid),
    .req_shim            (req0_shim),
    .req_ctx             (req0_ctx),
    .rsp_valid           (rsp0_valid),
    .rsp_op              (rsp0_op),
    .rsp_label           (rsp0_label),
    .rsp_nhop            (rsp0_nhop),
    .rsp_ctx             (rsp0_ctx),
    .win_base            (win_base),
    .win_next_high       (win_next_high),
    .win_end_low         (win_end_low),
    .win_end_wraps       (win_end_wraps),
    .label_read          (lane_label_read[0]),
    .label_bank          (lane_label_bank[0]),
    .label_word          (lane_label_word[0]),
    .label_rdata         (label_rdata[0]),
    .group_read          (lane_group_read[0]),
    .group_index         (lane_group_index[0]),
    .group_rdata         (group_rdata[0]),
    .selector_word_index (lane_selector_index[0]),
    .selector_word       (lane_selector_word[0]),
    .label_corrected     (label_corrected[0]),
    .label_uncorrectable (label_uncorrectable[0]),
    .label_error_index   (label_error_index[0]),
    .group_corrected     (group_corrected[0]),
    .group_uncorrectable (group_uncorrectable[0]),
    .group_error_index   (group_error_index[0])
  );

  lfib_lane #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_lane1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_valid           (req1_valid),
    .req_shim            (req1_shim),
    .req_ctx             (req1_ctx),
    .rsp_valid           (rsp1_valid),
    .rsp_op              (rsp1_op),
    .rsp_label           (rsp1_label),
    .rsp_nhop            (rsp1_nhop),
    .rsp_ctx             (rsp1_ctx),
    .win_base            (win_base),
    .win_next_high       (win_next_high),
    .win_end_low         (win_end_low),
    .win_end_wraps       (win_end_wraps),
    .label_read          (lane_label_read[1]),
    .label_bank          (lane_label_bank[1]),
    .label_word          (lane_label_word[1]),
    .label_rdata         (label_rdata[1]),
    .group_read          (lane_group_read[1]),
    .group_index         (lane_group_index[1]),
    .group_rdata         (group_rdata[1]),
    .selector_word_index (lane_selector_index[1]),
    .selector_word       (lane_selector_word[1]),
    .label_corrected     (label_corrected[1]),
    .label_uncorrectable (label_uncorrectable[1]),
    .label_error_index   (label_error_index[1]),
    .group_corrected     (group_corrected[1]),
    .group_uncorrectable (group_uncorrectable[1]),
    .group_error_index   (group_error_index[1])
  );

  // BANK USE
  // The engine treats a bank as held by the walker while the walker waits to
  // read it, in both copies. A commit needs both copies free, so this only
  // defers engine reads. It keeps the walker's copy choice off the paths into
  // the selector clock gates and the macro address pins.
  logic [1:0][3:0] lane_label_busy;   // [copy][bank]
  logic [1:0][1:0] lane_group_busy;
  logic [1:0][1:0] walker_group_busy;
  logic [1:0]      walker_group_intent;   // [bank]
  logic [1:0][1:0] group_busy;
  logic            walk_request;
  logic            walk_read;
  logic            walk_copy;
  logic            walk_bank;
  logic [7:0]      walk_word;

  assign walker_group_intent = {walk_request & walk_bank, walk_request & ~walk_bank};

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lane_label_busy[copy][bank] = lane_label_read[copy] & (lane_label_bank[copy] == 2'(bank));
      end
      for (int bank = 0; bank < 2; bank++) begin
        lane_group_busy[copy][bank]   = lane_group_read[copy] & (lane_group_index[copy][0] == 1'(bank));
        walker_group_busy[copy][bank] = walk_read & (walk_copy == 1'(copy)) & (walk_bank == 1'(bank));
        group_busy[copy][bank]        = lane_group_busy[copy][bank] | walker_group_intent[bank];
      end
    end
  end

  // TABLE ACCESS ENGINE
  logic             engine_start;
  logic             engine_group;
  logic             engine_write;
  logic [12:0]      engine_index;
  logic [56:0]      engine_data;
  logic [5:0]       engine_port;
  logic [15:0]      inject;
  logic             engine_done;
  logic             engine_error;
  logic [56:0]      engine_read_data;
  logic             engine_committed;
  logic [1:0][3:0]  engine_label_enable;   // [copy][bank]
  logic [1:0][3:0]  engine_label_claim;
  logic             engine_label_write;
  logic [10:0]      engine_label_word;
  logic [1:0][38:0] engine_label_wdata;
  logic [1:0][1:0]  engine_group_enable;   // [copy][bank]
  logic [1:0][1:0]  engine_group_claim;
  logic             engine_group_write;
  logic [7:0]       engine_group_word;
  logic [1:0][127:0] engine_group_wdata;
  logic             group_commit;
  logic             commit_armed;
  logic [9:0]       commit_group;
  logic [31:0]      commit_word_select;
  logic [31:0]      commit_bit_select;
  logic [5:0]       commit_port;

  lfib_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n_registered),
    .start              (engine_start),
    .start_group        (engine_group),
    .start_write        (engine_write),
    .start_index        (engine_index),
    .start_data         (engine_data),
    .start_port         (engine_port),
    .inject             (inject),
    .done               (engine_done),
    .done_error         (engine_error),
    .done_data          (engine_read_data),
    .committed          (engine_committed),
    .label_busy         (lane_label_busy),
    .group_busy         (group_busy),
    .label_enable       (engine_label_enable),
    .label_claim        (engine_label_claim),
    .label_write        (engine_label_write),
    .label_word         (engine_label_word),
    .label_wdata        (engine_label_wdata),
    .label_rdata        (label_rdata),
    .group_enable       (engine_group_enable),
    .group_claim        (engine_group_claim),
    .group_write        (engine_group_write),
    .group_word         (engine_group_word),
    .group_wdata        (engine_group_wdata),
    .group_rdata        (group_rdata),
    .group_commit       (group_commit),
    .commit_armed       (commit_armed),
    .commit_group       (commit_group),
    .commit_word_select (commit_word_select),
    .commit_bit_select  (commit_bit_select),
    .commit_port        (commit_port)
  );

  // LABEL MACRO PORTS
  // The lane of a copy has the bank first, and the engine only uses it when
  // it does not, so the lane flag alone selects the address. The engine
  // enables come per copy and bank, already qualified by the bank use.
  // The clock gate of each macro opens on every registered claim on its copy
  // and bank, a superset of the chip enable that needs no bank-use logic.
  logic [1:0][3:0]       label_ce;
  logic [1:0][3:0]       label_clock_enable;
  logic [1:0][3:0]       label_we;
  logic [1:0][3:0][10:0] label_addr;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 4; bank++) begin
        label_ce[copy][bank]           = lane_label_busy[copy][bank] | engine_label_enable[copy][bank];
        label_clock_enable[copy][bank] = lane_label_busy[copy][bank] | engine_label_claim[copy][bank];
        label_we[copy][bank]           = ~lane_label_busy[copy][bank] & engine_label_write;
        label_addr[copy][bank]         = lane_label_busy[copy][bank] ? lane_label_word[copy] : engine_label_word;
      end
    end
  end

  lfib_sram_label u_label_l0_b0 (
    .clk          (clk),
    .clock_enable (label_clock_enable[0][0]),
    .ce           (label_ce[0][0]),
    .we           (label_we[0][0]),
    .addr         (label_addr[0][0]),
    .wdata        (engine_label_wdata[0]),
    .rdata        (label_rdata[0][0])
  );

  lfib_sram_label u_label_l0_b1 (
    .clk          (clk),
    .clock_enable (label_clock_enable[0][1]),
    .ce           (label_ce[0][1]),
    .we           (label_we[0][1]),
    .addr         (label_addr[0][1]),
    .wdata        (engine_label_wdata[0]),
    .rdata        (label_rdata[0][1])
  );

  lfib_sram_label u_label_l0_b2 (
    .clk          (clk),
    .clock_enable (label_clock_enable[0][2]),
    .ce           (label_ce[0][2]),
    .we           (label_we[0][2]),
    .addr         (label_addr[0][2]),
    .wdata        (engine_label_wdata[0]),
    .rdata        (label_rdata[0][2])
  );

  lfib_sram_label u_label_l0_b3 (
    .clk          (clk),
    .clock_enable (label_clock_enable[0][3]),
    .ce           (label_ce[0][3]),
    .we           (label_we[0][3]),
    .addr         (label_addr[0][3]),
    .wdata        (engine_label_wdata[0]),
    .rdata        (label_rdata[0][3])
  );

  lfib_sram_label u_label_l1_b0 (
    .clk          (clk),
    .clock_enable (label_clock_enable[1][0]),
    .ce           (label_ce[1][0]),
    .we           (label_we[1][0]),
    .addr         (label_addr[1][0]),
    .wdata        (engine_label_wdata[1]),
    .rdata        (label_rdata[1][0])
  );

  lfib_sram_label u_label_l1_b1 (
    .clk          (clk),
    .clock_enable (label_clock_enable[1][1]),
    .ce           (label_ce[1][1]),
    .we           (label_we[1][1]),
    .addr         (label_addr[1][1]),
    .wdata        (engine_label_wdata[1]),
    .rdata        (label_rdata[1][1])
  );

  lfib_sram_label u_label_l1_b2 (
    .clk          (clk),
    .clock_enable (label_clock_enable[1][2]),
    .ce           (label_ce[1][2]),
    .we           (label_we[1][2]),
    .addr         (label_addr[1][2]),
    .wdata        (engine_label_wdata[1]),
    .rdata        (label_rdata[1][2])
  );

  lfib_sram_label u_label_l1_b3 (
    .clk          (clk),
    .clock_enable (label_clock_enable[1][3]),
    .ce           (label_ce[1][3]),
    .we           (label_we[1][3]),
    .addr         (label_addr[1][3]),
    .wdata        (engine_label_wdata[1]),
    .rdata        (label_rdata[1][3])
  );

  // GROUP MACRO PORTS
  // The walker's term in the clock enable is its registered read request in
  // the bank, in both copies, which keeps the copy choice of the walker loop
  // off the gates.
  logic [1:0][1:0]      group_ce;
  logic [1:0][1:0]      group_clock_enable;
  logic [1:0][1:0]      group_we;
  logic [1:0][1:0][7:0] group_addr;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 2; bank++) begin
        group_ce[copy][bank] = lane_group_busy[copy][bank]
                             | walker_group_busy[copy][bank]
                             | engine_group_enable[copy][bank];
        group_clock_enable[copy][bank] = lane_group_busy[copy][bank]
                                       | walker_group_intent[bank]
                                       | engine_group_claim[copy][bank];
        group_we[copy][bank] = ~group_busy[copy][bank] & engine_group_write;
        if (lane_group_busy[copy][bank]) begin
          group_addr[copy][bank] = lane_group_index[copy][9:2];
        end else if (walker_group_intent[bank]) begin
          group_addr[copy][bank] = walk_word;
        end else begin
          group_addr[copy][bank] = engine_group_word;
        end
      end
    end
  end

  lfib_sram_group u_group_l0_b0 (
    .clk          (clk),
    .clock_enable (group_clock_enable[0][0]),
    .ce           (group_ce[0][0]),
    .we           (group_we[0][0]),
    .addr         (group_addr[0][0]),
    .wdata        (engine_group_wdata[0]),
    .rdata        (group_rdata[0][0])
  );

  lfib_sram_group u_group_l0_b1 (
    .clk          (clk),
    .clock_enable (group_clock_enable[0][1]),
    .ce           (group_ce[0][1]),
    .we           (group_we[0][1]),
    .addr         (group_addr[0][1]),
    .wdata        (engine_group_wdata[0]),
    .rdata        (group_rdata[0][1])
  );

  lfib_sram_group u_group_l1_b0 (
    .clk          (clk),
    .clock_enable (group_clock_enable[1][0]),
    .ce           (group_ce[1][0]),
    .we           (group_we[1][0]),
    .addr         (group_addr[1][0]),
    .wdata        (engine_group_wdata[1]),
    .rdata        (group_rdata[1][0])
  );

  lfib_sram_group u_group_l1_b1 (
    .clk          (clk),
    .clock_enable (group_clock_enable[1][1]),
    .ce           (group_ce[1][1]),
    .we           (group_we[1][1]),
    .addr         (group_addr[1][1]),
    .wdata        (engine_group_wdata[1]),
    .rdata        (group_rdata[1][1])
  );

  // SELECTORS
  logic        selector_write;
  logic [31:0] selector_word_select;
  logic [31:0] selector_bit_select;
  logic        commit_selector;
  logic [31:0] register_selector_select;
  logic [31:0] register_selector_data;

  lfib_selector #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_selector (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read0_word         (lane_selector_index[0]),
    .read0_data         (lane_selector_word[0]),
    .read1_word         (lane_selector_index[1]),
    .read1_data         (lane_selector_word[1]),
    .register_select    (register_selector_select),
    .register_data      (register_selector_data),
    .walker_write       (selector_write),
    .walker_word_select (selector_word_select),
    .walker_bit_select  (selector_bit_select),
    .walker_value       (1'b1),
    .commit_write       (group_commit),
    .commit_word_select (commit_word_select),
    .commit_bit_select  (commit_bit_select),
    .commit_value       (commit_selector)
  );

  // WALKER
  logic        head_write;
  logic [5:0]  head_port;
  logic [10:0] head_data;
  logic [10:0] head_read_data;
  logic [63:0] head_read_select;
  logic        clear_walk_error;
  logic [63:0] port_up;
  logic [63:0] pending;
  logic        walk_busy;
  logic        walk_error;
  logic [1:0]  walk_cause;
  logic [5:0]  walk_error_port;
  logic [9:0]  walk_error_group;
  logic [15:0] walk_count;

  lfib_walker #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_walker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .evt_valid            (evt_valid),
    .evt_port             (evt_port),
    .evt_up               (evt_up),
    .evt_ready            (evt_ready),
    .head_write           (head_write),
    .head_port            (head_port),
    .head_data            (head_data),
    .head_read_select     (head_read_select),
    .head_read_data       (head_read_data),
    .commit_valid         (group_commit),
    .commit_armed         (commit_armed),
    .commit_group         (commit_group),
    .commit_port          (commit_port),
    .commit_selector      (commit_selector),
    .lane_group_busy      (lane_group_busy),
    .walk_request         (walk_request),
    .walk_read            (walk_read),
    .walk_copy            (walk_copy),
    .walk_bank            (walk_bank),
    .walk_word            (walk_word),
    .group_rdata          (group_rdata),
    .selector_write       (selector_write),
    .selector_word_select (selector_word_select),
    .selector_bit_select  (selector_bit_select),
    .clear_error          (clear_walk_error),
    .port_up              (port_up),
    .pending              (pending),
    .walk_busy            (walk_busy),
    .walk_error           (walk_error),
    .walk_cause           (walk_cause),
    .walk_error_port      (walk_error_port),
    .walk_error_group     (walk_error_group),
    .walk_count           (walk_count)
  );

  // REGISTER FILE
  lfib_regs #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_rst_n           (axi_rst_n_registered),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_wstrb           (cfg_wstrb),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_error           (cfg_error),
    .win_base            (win_base),
    .win_next_high       (win_next_high),
    .win_end_low         (win_end_low),
    .win_end_wraps       (win_end_wraps),
    .engine_start        (engine_start),
    .engine_group        (engine_group),
    .engine_write        (engine_write),
    .engine_index        (engine_index),
    .engine_data         (engine_data),
    .engine_port         (engine_port),
    .inject              (inject),
    .engine_done         (engine_done),
    .engine_error        (engine_error),
    .engine_read_data    (engine_read_data),
    .engine_committed    (engine_committed),
    .head_write          (head_write),
    .head_port           (head_port),
    .head_data           (head_data),
    .head_read_select    (head_read_select),
    .head_read_data      (head_read_data),
    .clear_walk_error    (clear_walk_error),
    .walk_busy           (walk_busy),
    .walk_error          (walk_error),
    .walk_cause          (walk_cause),
    .walk_error_port     (walk_error_port),
    .walk_error_group    (walk_error_group),
    .walk_count          (walk_count),
    .port_up             (port_up),
    .pending             (pending),
    .selector_select     (register_selector_select),
    .selector_data       (register_selector_data),
    .label_corrected     (label_corrected),
    .label_uncorrectable (label_uncorrectable),
    .label_error_index   (label_error_index),
    .group_corrected     (group_corrected),
    .group_uncorrectable (group_uncorrectable),
    .group_error_index   (group_error_index)
  );

endmodule

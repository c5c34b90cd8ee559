// Table access engine for software reads and writes of both table copies.
module lfib_engine (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,        // registered on clk in the core

  // REQUEST FROM THE REGISTER FILE
  input  logic                   start,
  input  logic                   start_group,      // 1 group table, 0 label table
  input  logic                   start_write,
  input  logic [12:0]            start_index,
  input  logic [56:0]            start_data,
  input  logic [5:0]             start_port,       // primary port of a group write
  input  logic [15:0]            inject,           // copy mask, enable B, position B, enable A, position A
  output logic                   done,
  output logic                   done_error,
  output logic [56:0]            done_data,
  output logic                   committed,

  // BANK USE BY LANES AND WALKER
  input  logic [1:0][3:0]        label_busy,       // [copy][bank]
  input  logic [1:0][1:0]        group_busy,       // [copy][bank]

  // LABEL MACROS
  output logic [1:0][3:0]        label_enable,     // [copy][bank]
  output logic [1:0][3:0]        label_claim,      // registered read or commit request, [copy][bank]
  output logic                   label_write,
  output logic [10:0]            label_word,
  output logic [1:0][38:0]       label_wdata,      // [copy]
  input  logic [1:0][3:0][38:0]  label_rdata,      // [copy][bank]

  // GROUP MACROS
  output logic [1:0][1:0]        group_enable,     // [copy][bank]
  output logic [1:0][1:0]        group_claim,      // registered read or commit request, [copy][bank]
  output logic                   group_write,
  output logic [7:0]             group_word,
  output logic [1:0][127:0]      group_wdata,      // [copy]
  input  logic [1:0][1:0][127:0] group_rdata,      // [copy][bank]

  // GROUP COMMIT
  output logic                   group_commit,
  output logic                   commit_armed,     // group commit waiting on the banks only
  output logic [9:0]             commit_group,
  output logic [31:0]            commit_word_select,   // one-hot, group[9:5]
  output logic [31:0]            commit_bit_select,    // one-hot, group[4:0]
  output logic [5:0]             commit_port
);

  localparam logic [10:0] ACCESS_LIMIT = 11'd1023;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    CHECK,
    VERDICT,
    PREPARE,
    COMMIT
  } engine_state_t;

  engine_state_t state;

  logic        alive;
  logic        read_copy;
  logic        retry;
  logic [10:0] elapsed;

  assign alive = rst_n & axi_rst_n;

  // REQUEST
  // The register file holds the request and the injection value from the
  // start until the engine is back in IDLE, so the engine uses them as they
  // come. Only the index is registered, a cycle behind start_index, which
  // keeps the address mux of the register file off the walker's commit check.
  logic        is_group;
  logic        is_write;
  logic [12:0] index;
  logic [56:0] write_data;
  logic [63:0] position_a;
  logic [63:0] position_b;
  logic [63:0] flip_mask;
  logic [1:0]  flip_copies;   // copies that the injection applies to

  assign is_group    = start_group;
  assign is_write    = start_write;
  assign write_data  = start_data;
  assign position_a  = inject[6]  ? (64'd1 << inject[5:0])  : 64'd0;
  assign position_b  = inject[13] ? (64'd1 << inject[12:7]) : 64'd0;
  assign flip_mask   = position_a ^ position_b;
  assign flip_copies = (inject[15:14] == 2'd0) ? 2'b11 : inject[15:14];

  always_ff @(posedge clk) begin
    index <= start_index;
  end

  // The selector write decode follows the index a cycle later, which is long
  // before any group commit, so a commit only has to qualify it.
  always_ff @(posedge clk) begin
    commit_word_select <= 32'd1 << index[9:5];
    commit_bit_select  <= 32'd1 << index[4:0];
  end

  // BANK REQUESTS
  // The engine's claim on each macro is registered per copy and bank, so a
  // macro enable is only the claim gated by that bank's own busy flags.
  logic [1:0][3:0] label_read_request;    // [copy][bank]
  logic [1:0][1:0] group_read_request;
  logic [3:0]      label_commit_request;  // [bank]
  logic [1:0]      group_commit_request;

  logic [1:0][3:0] label_free;
  logic [1:0][1:0] group_free;
  logic [1:0][3:0] label_read_enable;
  logic [1:0][1:0] group_read_enable;
  logic [3:0]      label_commit_enable;
  logic [1:0]      group_commit_enable;
  logic            read_grant;
  logic            granted_copy;
  logic            commit;

  assign label_free = ~label_busy;
  assign group_free = ~group_busy;

  // The lane-0 copy is preferred, so a copy-1 claim yields to a copy-0 read
  // in the same bank. A retry claims only the copy not yet read.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      label_read_enable[0][bank] = label_read_request[0][bank] & label_free[0][bank];
      label_read_enable[1][bank] = label_read_request[1][bank] & label_free[1][bank]
                                 & ~(label_read_request[0][bank] & label_free[0][bank]);
      label_commit_enable[bank]  = label_commit_request[bank] & label_free[0][bank]
                                 & label_free[1][bank] & axi_rst_n;
    end
    for (int bank = 0; bank < 2; bank++) begin
      group_read_enable[0][bank] = group_read_request[0][bank] & group_free[0][bank];
      group_read_enable[1][bank] = group_read_request[1][bank] & group_free[1][bank]
                                 & ~(group_read_request[0][bank] & group_free[0][bank]);
      group_commit_enable[bank]  = group_commit_request[bank] & group_free[0][bank]
                                 & group_free[1][bank] & axi_rst_n;
    end
  end

  // rst_n is left out of the commit, because the selectors and pending bits
  // that it drives are cleared by the reset anyway. The macro write strobes
  // carry rst_n instead, so no table write lands in a reset cycle.
  assign read_grant   = (|label_read_enable) | (|group_read_enable);
  assign granted_copy = (|label_read_enable[1]) | (|group_read_enable[1]);
  assign commit       = (|label_commit_enable) | (|group_commit_enable);

  // READ CHECK
  logic [38:0]  label_raw;
  logic [127:0] group_raw_word;
  logic [63:0]  raw;

  assign label_raw      = label_rdata[read_copy][index[1:0]];
  assign group_raw_word = group_rdata[read_copy][index[0]];

  // A group write checks the kept half, a group read the addressed one.
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      if (is_group) begin
        raw <= (index[1] ^ is_write) ? group_raw_word[127:64] : group_raw_word[63:0];
      end else begin
        raw <= {25'd0, label_raw};
      end
    end
  end

  // SYNDROME
  // The check is split over CHECK and VERDICT. The syndrome is formed again
  // from the data bits by the encoders and registered in CHECK, and raw holds
  // still until VERDICT. The other table's syndrome is held at zero, so its
  // decoder neither flips a bit nor reports an error.
  logic [38:0] label_recoded;
  logic [63:0] group_recoded;
  logic [6:0]  label_syndrome;
  logic [6:0]  group_syndrome;

  lfib_secded39_enc u_label_check (
    .data     (raw[31:0]),
    .codeword (label_recoded)
  );

  lfib_secded64_enc u_group_check (
    .data     (raw[56:0]),
    .codeword (group_recoded)
  );

  always_ff @(posedge clk) begin
    label_syndrome <= is_group ? 7'd0 : (label_recoded[38:32] ^ raw[38:32]);
    group_syndrome <= is_group ? (group_recoded[63:57] ^ raw[63:57]) : 7'd0;
  end

  // CORRECTION
  // The decoders are given the registered syndrome as check bits over zero
  // data. Their syndrome is then the registered one, and their corrected
  // word is the flip pattern with the syndrome still in the check bits.
  logic [38:0] label_flip;
  logic [63:0] group_flip;
  logic        label_double;
  logic        group_double;
  // verilator lint_off UNUSEDSIGNAL
  logic        label_single;
  logic        group_single;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] corrected;
  logic        uncorrectable;
  logic [63:0] kept;

  lfib_secded39_dec u_label_dec (
    .codeword     ({label_syndrome, 32'd0}),
    .corrected    (label_flip),
    .single_error (label_single),
    .double_error (label_double)
  );

  lfib_secded64_dec u_group_dec (
    .codeword     ({group_syndrome, 57'd0}),
    .corrected    (group_flip),
    .single_error (group_single),
    .double_error (group_double)
  );

  assign corrected     = raw
                       ^ group_flip ^ {group_syndrome, 57'd0}
                       ^ {25'd0, label_flip ^ {label_syndrome, 32'd0}};
  assign uncorrectable = group_double | label_double;

  // An uncorrectable syndrome names no column, so such an entry passes the
  // correction unchanged. The kept half then goes back with its own check
  // bits, and the error stays visible to later reads. kept also carries the
  // read data, which the register file takes only from an answer without
  // error. The load enable is a flop set in CHECK, which VERDICT follows.
  logic deciding;

  always_ff @(posedge clk) begin
    deciding <= (state == CHECK);
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      kept <= corrected;
    end
  end

  assign done_data = kept[56:0];

  // NEW CODEWORD
  logic [38:0]      label_codeword;
  logic [63:0]      group_codeword;
  logic [63:0]      new_codeword;
  logic [1:0][63:0] written;   // [copy]

  lfib_secded39_enc u_label_enc (
    .data     (write_data[31:0]),
    .codeword (label_codeword)
  );

  lfib_secded64_enc u_group_enc (
    .data     (write_data),
    .codeword (group_codeword)
  );

  assign new_codeword = is_group ? group_codeword : {25'd0, label_codeword};

  // Each copy gets its own register, so the injection mask is applied before
  // the wide fan-out to the macro data pins. Its sources hold still for the
  // whole access, so it loads in every cycle and is settled long before
  // COMMIT.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      written[copy] <= flip_copies[copy] ? (new_codeword ^ flip_mask) : new_codeword;
    end
  end

  // MACRO DRIVE
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      label_wdata[copy] = written[copy][38:0];
      group_wdata[copy] = index[1] ? {written[copy], kept} : {kept, written[copy]};
    end
  end

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      label_enable[copy] = label_read_enable[copy] | label_commit_enable;
      group_enable[copy] = group_read_enable[copy] | group_commit_enable;
      label_claim[copy]  = label_read_request[copy] | label_commit_request;
      group_claim[copy]  = group_read_request[copy] | group_commit_request;
    end
  end

  assign label_write = (state == COMMIT) & rst_n;
  assign group_write = (state == COMMIT) & rst_n;
  assign label_word  = index[12:2];
  assign group_word  = index[9:2];

  // The group commit is built from the group banks alone, so that the lanes'
  // label reads stay off the selector enables.
  assign group_commit = |group_commit_enable;
  assign commit_armed = (|group_commit_request) & axi_rst_n;
  assign commit_group = index[9:0];
  assign commit_port  = start_port;
  assign committed    = commit;

  // TIMEOUT
  // The limit compare is registered a cycle ahead. elapsed only reaches the
  // limit through a busy cycle, so the flag is set exactly when it equals it.
  logic at_limit;
  logic timeout;

  always_ff @(posedge clk) begin
    if (!alive) begin
      at_limit <= 1'b0;
    end else begin
      at_limit <= (state != IDLE) & (elapsed == ACCESS_LIMIT - 11'd1);
    end
  end

  assign timeout = (state != IDLE) & at_limit & ~commit;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!alive) begin
      state     <= IDLE;
      read_copy <= 1'b0;
      retry     <= 1'b0;
      elapsed   <= 11'd0;
    end else begin
      if (state != IDLE) begin
        elapsed <= elapsed + 11'd1;
      end
      if (timeout) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            elapsed <= 11'd0;
            retry   <= 1'b0;
            if (start) begin
              state <= (start_write && !start_group) ? PREPARE : READ;
            end
          end
          READ: begin
            if (read_grant) begin
              read_copy <= granted_copy;
              state     <= CAPTURE;
            end
          end
          CAPTURE: begin
            state <= CHECK;
          end
          CHECK: begin
            state <= VERDICT;
          end
          VERDICT: begin
            if (uncorrectable && !retry) begin
              retry <= 1'b1;
              state <= READ;
            end else if (is_write) begin
              state <= PREPARE;
            end else begin
              state <= IDLE;
            end
          end
          PREPARE: begin
            state <= COMMIT;
          end
          COMMIT: begin
            if (commit) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ANSWER
  // done and done_error are written as sums of products, so that the late
  // uncorrectable flag only meets the last gate. A read ends in VERDICT
  // unless it goes on to the other copy, and an error answer is sticky
  // until the next answer without one.
  logic verdict_read;
  logic finish;

  assign verdict_read = (state == VERDICT) & ~is_write & ~at_limit;
  assign finish       = (state == COMMIT) & commit;

  always_ff @(posedge clk) begin
    if (!alive) begin
      done       <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done       <= timeout | finish | (verdict_read & (retry | ~uncorrectable));
      done_error <= timeout
                  | (verdict_read & uncorrectable & (retry | done_error))
                  | (~verdict_read & ~finish & done_error);
    end
  end

  // A claim is set as the state enters READ or COMMIT and dropped when its
  // bank is served or the access times out, so it is high in exactly the
  // cycles in which the state is READ or COMMIT for that table and bank.
  // Where a claim is set or held, the timeout is at_limit alone, because a
  // commit drops the claim anyway. The register file starts an access only
  // while the engine idles.
  logic            read_first;
  logic            commit_next;
  logic [1:0][3:0] label_retry_claim;   // [copy][bank]
  logic [1:0][1:0] group_retry_claim;
  logic [3:0]      label_served;        // [bank]
  logic [1:0]      group_served;

  assign read_first  = (state == IDLE) & start & ~(start_write & ~start_group);
  assign commit_next = (state == PREPARE) & ~at_limit;

  // The retry claim is decoded a cycle early, so the late uncorrectable
  // flag only has to qualify it. The state is checked again in VERDICT,
  // because a reset or a timeout in CHECK leads to IDLE instead.
  logic retry_now;

  assign retry_now = (state == VERDICT) & ~at_limit;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 4; bank++) begin
        label_retry_claim[copy][bank] <= (state == CHECK) & ~retry & ~is_group
                                       & (index[1:0] == 2'(bank)) & (read_copy != 1'(copy));
      end
      for (int bank = 0; bank < 2; bank++) begin
        group_retry_claim[copy][bank] <= (state == CHECK) & ~retry & is_group
                                       & (index[0] == 1'(bank)) & (read_copy != 1'(copy));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      label_served[bank] = label_read_enable[0][bank] | label_read_enable[1][bank] | label_commit_enable[bank];
    end
    for (int bank = 0; bank < 2; bank++) begin
      group_served[bank] = group_read_enable[0][bank] | group_read_enable[1][bank] | group_commit_enable[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!alive) begin
      label_read_request   <= '0;
      group_read_request   <= '0;
      label_commit_request <= '0;
      group_commit_request <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int copy = 0; copy < 2; copy++) begin
          label_read_request[copy][bank] <= (read_first & ~start_group & (start_index[1:0] == 2'(bank)))
                                          | (label_retry_claim[copy][bank] & retry_now & uncorrectable)
                                          | (label_read_request[copy][bank] & ~label_served[bank] & ~at_limit);
        end
        label_commit_request[bank] <= (commit_next & ~is_group & (index[1:0] == 2'(bank)))
                                    | (label_commit_request[bank] & ~label_served[bank] & ~at_limit);
      end
      for (int bank = 0; bank < 2; bank++) begin
        for (int copy = 0; copy < 2; copy++) begin
          group_read_request[copy][bank] <= (read_first & start_group & (start_index[0] == 1'(bank)))
                                          | (group_retry_claim[copy][bank] & retry_now & uncorrectable)
                                          | (group_read_request[copy][bank] & ~group_served[bank] & ~at_limit);
        end
        group_commit_request[bank] <= (commit_next & is_group & (index[0] == 1'(bank)))
                                    | (group_commit_request[bank] & ~group_served[bank] & ~at_limit);
      end
    end
  end

  // HELD REQUEST CHECK
  // Simulation only. Every busy cycle must see the request and the injection
  // value of the cycle before it, back to the start cycle. A reset cycle is
  // left out, because it ends the access and an AXI reset clears the request
  // in that cycle.
`ifndef SYNTHESIS
  held_request: assert property (@(posedge clk)
    (alive && state != IDLE) |-> $stable({start_group, start_write, start_index, start_data, start_port, inject}))
    else $error("engine request or injection value changed while busy");
`endif

endmodule

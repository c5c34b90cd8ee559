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
  input  logic [15:0]            inject,           // copy mask, enable B, position B, enable A, position A
  output logic                   done,
  output logic                   done_error,
  output logic [56:0]            done_data,
  output logic                   committed,

  // BANK USE BY LANES AND WALKER
  input  logic [1:0][3:0]        label_busy,       // [copy][bank]
  input  logic [1:0][1:0]        group_busy,       // [copy][bank]

  // LABEL MACROS
  output logic [1:0]             label_enable,     // [copy]
  output logic                   label_write,
  output logic [1:0]             label_bank,
  output logic [10:0]            label_word,
  output logic [1:0][38:0]       label_wdata,      // [copy]
  input  logic [1:0][3:0][38:0]  label_rdata,      // [copy][bank]

  // GROUP MACROS
  output logic [1:0]             group_enable,     // [copy]
  output logic                   group_write,
  output logic                   group_bank,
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
  logic        is_group;
  logic        is_write;
  logic [12:0] index;
  logic [56:0] write_data;
  logic [63:0] flip_mask;
  logic [1:0]  flip_copies;   // copies that the injection applies to
  logic        read_copy;
  logic        retry;
  logic [10:0] elapsed;

  assign alive = rst_n & axi_rst_n;

  // REQUEST CAPTURE
  logic [63:0] position_a;
  logic [63:0] position_b;

  assign position_a = inject[6]  ? (64'd1 << inject[5:0])  : 64'd0;
  assign position_b = inject[13] ? (64'd1 << inject[12:7]) : 64'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      is_group    <= start_group;
      is_write    <= start_write;
      index       <= start_index;
      write_data  <= start_data;
      flip_mask   <= position_a ^ position_b;
      flip_copies <= (inject[15:14] == 2'd0) ? 2'b11 : inject[15:14];
    end
  end

  // The bank bits and the table flag are kept twice, so that the bank check
  // and the group commit do not share them with the wide data muxes.
  logic [1:0] check_bank;
  logic       check_group;

  always_ff @(posedge clk) begin
    if (start) begin
      check_bank  <= start_index[1:0];
      check_group <= start_group;
    end
  end

  // The selector write decode follows the index a cycle later, which is long
  // before any group commit, so a commit only has to qualify it.
  always_ff @(posedge clk) begin
    commit_word_select <= 32'd1 << index[9:5];
    commit_bit_select  <= 32'd1 << index[4:0];
  end

  // BANK AVAILABILITY
  logic [1:0] label_free;
  logic [1:0] group_free;
  logic [1:0] copy_free;
  logic       commit_free;
  logic       next_copy;
  logic       read_grant;
  logic       commit;

  assign label_free  = {~label_busy[1][check_bank], ~label_busy[0][check_bank]};
  assign group_free  = {~group_busy[1][check_bank[0]], ~group_busy[0][check_bank[0]]};
  assign copy_free   = check_group ? group_free : label_free;
  assign commit_free = &copy_free;

  always_comb begin
    if (retry) begin
      next_copy  = ~read_copy;
      read_grant = (state == READ) & copy_free[~read_copy];
    end else begin
      next_copy  = ~copy_free[0];
      read_grant = (state == READ) & (|copy_free);
    end
  end

  // rst_n is left out of the commit, because the selectors and pending bits
  // that it drives are cleared by the reset anyway. The macro write strobes
  // carry rst_n instead, so no table write lands in a reset cycle.
  assign commit = (state == COMMIT) & commit_free & axi_rst_n;

  // READ CHECK
  logic [38:0]  label_raw;
  logic [127:0] group_raw_word;
  logic [63:0]  raw;
  logic [63:0]  label_corrected;
  logic         label_double;
  logic [63:0]  group_corrected;
  logic         group_double;
  // verilator lint_off UNUSEDSIGNAL
  logic         label_single;
  logic         group_single;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]  corrected;
  logic         uncorrectable;
  logic [63:0]  kept;
  logic         kept_uncorrectable;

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

  lfib_secded39_dec u_label_dec (
    .codeword     (raw[38:0]),
    .corrected    (label_corrected[38:0]),
    .single_error (label_single),
    .double_error (label_double)
  );

  assign label_corrected[63:39] = 25'd0;

  lfib_secded64_dec u_group_dec (
    .codeword     (raw),
    .corrected    (group_corrected),
    .single_error (group_single),
    .double_error (group_double)
  );

  assign corrected     = is_group ? group_corrected : label_corrected;
  assign uncorrectable = is_group ? group_double : label_double;

  // The check result is registered in CHECK and acted on in VERDICT, which
  // keeps the decoders off the sequence logic. The load enable is a flop set
  // in CAPTURE, since CHECK always follows it. A timeout in CAPTURE loads kept
  // once more in IDLE, where it is not read.
  //
  // The kept half goes back with its own check bits when both copies fail,
  // so the error stays visible to later reads.
  logic checking;

  always_ff @(posedge clk) begin
    checking <= (state == CAPTURE);
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      kept               <= corrected;
      kept_uncorrectable <= uncorrectable;
    end
    if (state == PREPARE && kept_uncorrectable) begin
      kept <= raw;
    end
  end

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
  // the wide fan-out to the macro data pins. Its sources are all captured at
  // the start, so it loads in every cycle and is settled long before COMMIT.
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
    label_enable = 2'b00;
    group_enable = 2'b00;
    if (read_grant) begin
      label_enable[next_copy] = ~check_group;
      group_enable[next_copy] = check_group;
    end
    if (commit) begin
      label_enable = {2{~check_group}};
      group_enable = {2{check_group}};
    end
  end

  assign label_write = (state == COMMIT) & rst_n;
  assign group_write = (state == COMMIT) & rst_n;
  assign label_bank  = index[1:0];
  assign label_word  = index[12:2];
  assign group_bank  = index[0];
  assign group_word  = index[9:2];

  // The group commit is built from the group banks alone, so that the lanes'
  // label reads stay off the selector enables.
  assign group_commit = (state == COMMIT) & check_group & (&group_free) & axi_rst_n;
  assign commit_armed = (state == COMMIT) & check_group & axi_rst_n;
  assign commit_group = index[9:0];
  assign commit_port  = write_data[29:24];
  assign committed    = commit;

  // SEQUENCE
  // Read data is only taken from an answer without error, since the register
  // file answers errors and writes with zeros. So it loads in every VERDICT,
  // and neither the commit, the timeout nor a reset reaches its 57 flops.
  // The enable is a flop set in CHECK, which VERDICT always follows.
  logic deciding;

  always_ff @(posedge clk) begin
    deciding <= (state == CHECK);
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      done_data <= is_group ? kept[56:0] : {25'd0, kept[31:0]};
    end
  end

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

  always_ff @(posedge clk) begin
    if (!alive) begin
      state      <= IDLE;
      read_copy  <= 1'b0;
      retry      <= 1'b0;
      elapsed    <= 11'd0;
      done       <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (state != IDLE) begin
        elapsed <= elapsed + 11'd1;
      end
      if (timeout) begin
        state      <= IDLE;
        done       <= 1'b1;
        done_error <= 1'b1;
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
              read_copy <= next_copy;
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
            if (kept_uncorrectable && !retry) begin
              retry <= 1'b1;
              state <= READ;
            end else if (is_write) begin
              state <= PREPARE;
            end else begin
              state      <= IDLE;
              done       <= 1'b1;
              done_error <= kept_uncorrectable;
            end
          end
          PREPARE: begin
            state <= COMMIT;
          end
          COMMIT: begin
            if (commit) begin
              state      <= IDLE;
              done       <= 1'b1;
              done_error <= 1'b0;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule

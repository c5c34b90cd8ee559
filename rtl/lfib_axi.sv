// AXI4-Lite slave that passes register accesses to the core.
module lfib_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  // RESPONSES
  // Only SLVERR (2'b10) and OKAY (2'b00) are returned, so one flop per
  // channel holds the error and the low response bit is tied to 0.
  logic b_error;
  logic r_error;

  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

  // HOLDERS
  logic        core_rst_n_seen;  // rst_n sampled on axi_clk
  logic        aw_full;
  logic [15:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [15:0] ar_addr;
  logic        read_first;       // a tie goes to the read
  logic        write_cancelled;  // a write holder was full while the core was seen in reset
  logic        read_cancelled;

  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // NEXT ACCESS
  // A new request also waits for cfg_ack to fall, because a request raised
  // over the previous answer would be taken as answered at once.
  logic write_waiting;
  logic read_waiting;
  logic access_free;
  logic take_write;
  logic take_read;
  logic start_access;

  assign write_waiting = aw_full & w_full & ~s_axi_bvalid;
  assign read_waiting  = ar_full & ~s_axi_rvalid;
  assign access_free   = ~cfg_req & ~cfg_ack;
  assign take_read     = access_free & read_waiting & (read_first | ~write_waiting);
  assign take_write    = access_free & write_waiting & ~take_read;

  // A holder that is full while the core is seen in reset is answered with
  // SLVERR when it leaves, however long it waits for an earlier access or
  // response. That covers a transfer taken at the edge that first samples
  // rst_n at 0, since the core is seen in reset from that edge on.
  logic write_cancel;
  logic read_cancel;

  assign write_cancel  = ~core_rst_n_seen | write_cancelled;
  assign read_cancel   = ~core_rst_n_seen | read_cancelled;
  assign start_access  = (take_write & ~write_cancel) | (take_read & ~read_cancel);

  // COMPLETION
  // While the core is seen in reset, a request in flight is dropped and a
  // held access is answered at once, both with SLVERR. An answer that the
  // core gave before it went into reset stands.
  logic finish;
  logic answer_okay;
  logic write_answer;
  logic read_answer;

  assign finish       = cfg_req & (cfg_ack | ~core_rst_n_seen);
  assign answer_okay  = cfg_req & cfg_ack & ~cfg_error;
  assign write_answer = (finish & cfg_write) | (take_write & write_cancel);
  assign read_answer  = (finish & ~cfg_write) | (take_read & read_cancel);

  // HOLDER STATE
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_full_next = (aw_full & ~take_write) | aw_take;
  assign w_full_next  = (w_full & ~take_write) | w_take;
  assign ar_full_next = (ar_full & ~take_read) | ar_take;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_rst_n_seen <= 1'b0;
      aw_full         <= 1'b0;
      w_full          <= 1'b0;
      ar_full         <= 1'b0;
      write_cancelled <= 1'b0;
      read_cancelled  <= 1'b0;
      s_axi_awready   <= 1'b0;
      s_axi_wready    <= 1'b0;
      s_axi_arready   <= 1'b0;
      read_first      <= 1'b0;
    end else begin
      core_rst_n_seen <= rst_n;
      aw_full         <= aw_full_next;
      w_full          <= w_full_next;
      ar_full         <= ar_full_next;
      write_cancelled <= (aw_full | w_full) & ~take_write & (write_cancelled | ~core_rst_n_seen);
      read_cancelled  <= ar_full & ~take_read & (read_cancelled | ~core_rst_n_seen);
      // The ready flops sample rst_n at the same edge as core_rst_n_seen, so
      // they are never high while the core is seen in reset.
      s_axi_awready   <= rst_n & ~aw_full_next;
      s_axi_wready    <= rst_n & ~w_full_next;
      s_axi_arready   <= rst_n & ~ar_full_next;
      if (take_write | take_read) begin
        read_first <= take_write;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_addr <= '0;
      w_data  <= '0;
      w_strb  <= '0;
      ar_addr <= '0;
    end else begin
      if (aw_take) begin
        aw_addr <= s_axi_awaddr;
      end
      if (w_take) begin
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      if (ar_take) begin
        ar_addr <= s_axi_araddr;
      end
    end
  end

  // REQUEST TO CORE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_req   <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      cfg_wstrb <= '0;
    end else if (start_access) begin
      cfg_req   <= 1'b1;
      cfg_write <= take_write;
      cfg_addr  <= take_write ? aw_addr : ar_addr;
      if (take_write) begin
        cfg_wdata <= w_data;
        cfg_wstrb <= w_strb;
      end
    end else if (finish) begin
      cfg_req <= 1'b0;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      b_error      <= 1'b0;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
      b_error      <= ~answer_okay;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // READ RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= '0;
      r_error      <= 1'b0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= answer_okay ? cfg_rdata : '0;
      r_error      <= ~answer_okay;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule

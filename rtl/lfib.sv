// Top of the dual-lane MPLS label forwarding table.
module lfib #(
  parameter int NUM_GROUPS = 1024
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,    // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  input  logic          req0_valid,
  input  logic [31:0]   req0_shim,
  input  logic [63:0]   req0_ctx,
  input  logic          req1_valid,
  input  logic [31:0]   req1_shim,
  input  logic [63:0]   req1_ctx,

  output logic          rsp0_valid,
  output logic [1:0]    rsp0_op,
  output logic [19:0]   rsp0_label,
  output logic [11:0]   rsp0_nhop,
  output logic [63:0]   rsp0_ctx,
  output logic          rsp1_valid,
  output logic [1:0]    rsp1_op,
  output logic [19:0]   rsp1_label,
  output logic [11:0]   rsp1_nhop,
  output logic [63:0]   rsp1_ctx,

  input  logic          evt_valid,
  output logic          evt_ready,
  input  logic [5:0]    evt_port,
  input  logic          evt_up,

  input  logic [1023:0] hv_in,
  output logic [1023:0] hv_out,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  assign scan_out = '0;

  // CONFIGURATION HANDSHAKE
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  // CORE
  lfib_core #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_en    (scan_en),
    .req0_valid (req0_valid),
    .req0_shim  (req0_shim),
    .req0_ctx   (req0_ctx),
    .req1_valid (req1_valid),
    .req1_shim  (req1_shim),
    .req1_ctx   (req1_ctx),
    .rsp0_valid (rsp0_valid),
    .rsp0_op    (rsp0_op),
    .rsp0_label (rsp0_label),
    .rsp0_nhop  (rsp0_nhop),
    .rsp0_ctx   (rsp0_ctx),
    .rsp1_valid (rsp1_valid),
    .rsp1_op    (rsp1_op),
    .rsp1_label (rsp1_label),
    .rsp1_nhop  (rsp1_nhop),
    .rsp1_ctx   (rsp1_ctx),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_port   (evt_port),
    .evt_up     (evt_up),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_wstrb  (cfg_wstrb),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error)
  );

  // AXI4-LITE SLAVE
  lfib_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rst_n         (rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error)
  );

  // HEADER VECTOR
  logic [1023:0] hv_middle;

  lfib_hv_stage u_hv_stage1 (
    .clk (clk),
    .d   (hv_in),
    .q   (hv_middle)
  );

  lfib_hv_stage u_hv_stage2 (
    .clk (clk),
    .d   (hv_middle),
    .q   (hv_out)
  );

endmodule

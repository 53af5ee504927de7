// ============================================================================
// formal_unit.svh: unit ports and reset of the proof wrappers
// ============================================================================

  input  logic          core_clk,
  input  logic          csr_clk,
  input  logic          core_rst_n,
  input  logic          csr_rst_n,
  input  logic [1023:0] rd_data,
  input  logic [7:0]    rd_data_valid,
  input  logic [127:0]  rd_mask,
  input  logic [7:0]    rd_mask_valid,
  input  logic [7:0]    wr_ready,
  input  logic          uop_valid,
  input  logic [63:0]   uop_data,
  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  input  logic          s_axil_rready,
  output logic          bad,
  output logic          allowed
);

  // --------------------------------------------------------------------------
  // Unit in function mode, reset for its first seven cycles
  // --------------------------------------------------------------------------
  logic [2:0] start_cycles = '0;

  always_ff @(posedge core_clk)
    if (start_cycles != 3'd7)
      start_cycles <= start_cycles + 3'd1;

  vce_top dut (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .test_clk       (1'b0),
    .core_rst_n     (core_rst_n && start_cycles == 3'd7),
    .csr_rst_n      (csr_rst_n),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .rd_data_ready  (),
    .rd_mask        (rd_mask),
    .rd_mask_valid  (rd_mask_valid),
    .rd_mask_ready  (),
    .wr_data        (),
    .wr_be          (),
    .wr_row         (),
    .wr_last        (),
    .wr_valid       (),
    .wr_ready       (wr_ready),
    .uop_valid      (uop_valid),
    .uop_ready      (),
    .uop_data       (uop_data),
    .uop_done       (),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Counts may be cut to free values, and a lane never counts more than 16
  assign allowed = dut.u_tile_0.up_count <= 5'd16 && dut.u_tile_1.up_count <= 5'd16 &&
                   dut.u_tile_2.up_count <= 5'd16 && dut.u_tile_3.up_count <= 5'd16 &&
                   dut.u_tile_4.up_count <= 5'd16 && dut.u_tile_5.up_count <= 5'd16 &&
                   dut.u_tile_6.up_count <= 5'd16 && dut.u_tile_7.up_count <= 5'd16;

// ============================================================================
// vce_top.sv: vector compress/expand unit, eight tiles about the spine
// ============================================================================

module vce_top
  import vce_pkg::*;
(
  input  logic          core_clk,
  input  logic          csr_clk,
  input  logic          test_clk,
  input  logic          core_rst_n,
  input  logic          csr_rst_n,

  input  logic [1023:0] rd_data,
  input  logic [7:0]    rd_data_valid,
  output logic [7:0]    rd_data_ready,
  input  logic [127:0]  rd_mask,
  input  logic [7:0]    rd_mask_valid,
  output logic [7:0]    rd_mask_ready,

  output logic [1023:0] wr_data,
  output logic [127:0]  wr_be,
  output logic [31:0]   wr_row,
  output logic [7:0]    wr_last,
  output logic [7:0]    wr_valid,
  input  logic [7:0]    wr_ready,

  input  logic          uop_valid,
  output logic          uop_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   uop_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          uop_done,

  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clock;
  logic csr_clock;

  vce_clock_mux u_core_clock_mux (
    .main_clk    (core_clk),
    .test_clk    (test_clk),
    .test_select (test_mode),
    .out_clk     (core_clock)
  );

  vce_clock_mux u_csr_clock_mux (
    .main_clk    (csr_clk),
    .test_clk    (test_clk),
    .test_select (test_mode),
    .out_clk     (csr_clock)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset_sync_n;
  logic tile_reset_n;
  logic core_reset_n;
  logic csr_reset_sync_n;
  logic csr_reset_n;

  vce_sync u_core_reset_sync (
    .clk      (core_clock),
    .async_in (core_rst_n),
    .sync_out (core_reset_sync_n)
  );

  vce_sync u_csr_reset_sync (
    .clk      (csr_clock),
    .async_in (csr_rst_n),
    .sync_out (csr_reset_sync_n)
  );

  // The top's core registers take the reset one edge after the tiles' rst_n,
  // as the tile's own reset register does, so that both levels enter and
  // leave reset at the same edge.
  always_ff @(posedge core_clock) begin
    tile_reset_n <= core_reset_sync_n;
    core_reset_n <= tile_reset_n;
  end

  always_ff @(posedge csr_clock) begin
    csr_reset_n <= csr_reset_sync_n;
  end

  // The counters take a write strobe at the next two core_clk edges, so the
  // register slave refuses counter requests from the synchronizer's output
  // on. The clocks are synchronous, and these are timed core_clk paths.
  logic counters_ready;

  assign counters_ready = core_reset_sync_n & tile_reset_n & core_reset_n;

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------
  logic [LANES-1:0] up_hold;
  logic             ctl_hold;
  logic             hold;

  assign ctl_hold = |up_hold;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n)
      hold <= 1'b0;
    else
      hold <= ctl_hold;
  end

  // --------------------------------------------------------------------------
  // Micro-op sequencer
  // --------------------------------------------------------------------------
  logic       ctrl_mode;
  logic       busy;
  logic       row_take;
  logic       start_valid;
  logic       issue_available;
  logic       issue_mode;
  logic [1:0] issue_sew;
  logic       issue_first;
  logic       issue_last;
  logic [3:0] issue_index;

  vce_top_sequencer u_sequencer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .ctrl_mode     (ctrl_mode),
    .uop_valid     (uop_valid),
    .uop_ready     (uop_ready),
    .uop_fields    (uop_data[5:0]),
    .start_valid   (start_valid),
    .row_take      (row_take),
    .row_available (issue_available),
    .row_mode      (issue_mode),
    .row_sew       (issue_sew),
    .row_first     (issue_first),
    .row_last      (issue_last),
    .row_index     (issue_index),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_last       (wr_last),
    .uop_done      (uop_done),
    .busy          (busy)
  );

  // --------------------------------------------------------------------------
  // Row start
  // --------------------------------------------------------------------------
  logic [1:0]      ctl_start;
  logic [1:0]      ctl_mode;
  logic [1:0][1:0] ctl_sew;
  logic [1:0]      ctl_first;
  logic            start_mode;
  logic            start_first;
  logic            start_last;
  logic [3:0]      start_index;

  vce_top_start u_start (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .hold          (hold),
    .rd_data_valid (rd_data_valid),
    .rd_data_ready (rd_data_ready),
    .rd_mask_valid (rd_mask_valid),
    .rd_mask_ready (rd_mask_ready),
    .row_available (issue_available),
    .row_mode      (issue_mode),
    .row_sew       (issue_sew),
    .row_first     (issue_first),
    .row_last      (issue_last),
    .row_index     (issue_index),
    .row_take      (row_take),
    .ctl_start     (ctl_start),
    .ctl_mode      (ctl_mode),
    .ctl_sew       (ctl_sew),
    .ctl_first     (ctl_first),
    .start_valid   (start_valid),
    .start_mode    (start_mode),
    .start_first   (start_first),
    .start_last    (start_last),
    .start_index   (start_index)
  );

  // --------------------------------------------------------------------------
  // Pointer stage
  // --------------------------------------------------------------------------
  logic [LANES*5-1:0] up_count;
  logic               row_valid;
  logic               row_mode;
  logic               row_first;
  logic               row_last;
  logic [3:0]         row_destination;
  logic [6:0]         row_position;
  logic [LANES*7-1:0] row_offset;
  logic [LANES*5-1:0] row_count;
  logic [1:0]         ctl_advance;

  vce_top_pointer u_pointer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .ctl_start       (start_valid),
    .ctl_mode        (start_mode),
    .ctl_first       (start_first),
    .start_last      (start_last),
    .start_index     (start_index),
    .up_count        (up_count),
    .row_valid       (row_valid),
    .row_mode        (row_mode),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_destination (row_destination),
    .row_position    (row_position),
    .row_offset      (row_offset),
    .row_count       (row_count),
    .ctl_advance     (ctl_advance)
  );

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------
  logic [ROW_BYTES*8-1:0] up_data;
  logic [ROW_BYTES*8-1:0] spine_data;
  logic [1:0][LANES*7-1:0] spine_offset;
  logic [1:0][LANES*5-1:0] spine_count;
  logic [1:0]             spine_valid;
  logic [1:0]             spine_mode;
  logic [1:0][3:0]        spine_row;
  logic [1:0]             spine_first;
  logic [1:0]             spine_last;

  vce_top_spine u_spine (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .row_valid       (row_valid),
    .row_mode        (row_mode),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_destination (row_destination),
    .row_position    (row_position),
    .row_offset      (row_offset),
    .row_count       (row_count),
    .ctl_advance     (ctl_advance),
    .up_data         (up_data),
    .spine_data      (spine_data),
    .spine_offset    (spine_offset),
    .spine_count     (spine_count),
    .spine_valid     (spine_valid),
    .spine_mode      (spine_mode),
    .spine_row       (spine_row),
    .spine_first     (spine_first),
    .spine_last      (spine_last)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        write_ops;
  logic        write_rows;
  logic        write_holds;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] ops_count;
  logic [31:0] rows_count;
  logic [31:0] holds_count;

  vce_top_csr u_csr (
    .clk            (csr_clock),
    .rst_n          (csr_reset_n),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_mode      (ctrl_mode),
    .write_ops      (write_ops),
    .write_rows     (write_rows),
    .write_holds    (write_holds),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .ops_count      (ops_count),
    .rows_count     (rows_count),
    .holds_count    (holds_count),
    .counters_ready (counters_ready),
    .status_busy    (busy),
    .status_hold    (hold)
  );

  vce_top_counters u_counters (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .done_event   (uop_done),
    .row_event    (row_take),
    .hold_event   (hold),
    .write_ops    (write_ops),
    .write_rows   (write_rows),
    .write_holds  (write_holds),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .ops_count    (ops_count),
    .rows_count   (rows_count),
    .holds_count  (holds_count)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  vce_tile u_tile_0 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .tile_id       (3'd0),
    .rd_data       (rd_data[127:0]),
    .rd_data_valid (rd_data_valid[0]),
    .rd_data_ready (rd_data_ready[0]),
    .rd_mask       (rd_mask[15:0]),
    .rd_mask_valid (rd_mask_valid[0]),
    .rd_mask_ready (rd_mask_ready[0]),
    .wr_data       (wr_data[127:0]),
    .wr_be         (wr_be[15:0]),
    .wr_row        (wr_row[3:0]),
    .wr_last       (wr_last[0]),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[0]),
    .spine_count   (spine_count[0]),
    .spine_valid   (spine_valid[0]),
    .spine_mode    (spine_mode[0]),
    .spine_row     (spine_row[0]),
    .spine_first   (spine_first[0]),
    .spine_last    (spine_last[0]),
    .up_data       (up_data[127:0]),
    .up_count      (up_count[4:0]),
    .up_hold       (up_hold[0]),
    .ctl_start     (ctl_start[0]),
    .ctl_mode      (ctl_mode[0]),
    .ctl_sew       (ctl_sew[0]),
    .ctl_first     (ctl_first[0]),
    .ctl_advance   (ctl_advance[0]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_1 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .tile_id       (3'd1),
    .rd_data       (rd_data[255:128]),
    .rd_data_valid (rd_data_valid[1]),
    .rd_data_ready (rd_data_ready[1]),
    .rd_mask       (rd_mask[31:16]),
    .rd_mask_valid (rd_mask_valid[1]),
    .rd_mask_ready (rd_mask_ready[1]),
    .wr_data       (wr_data[255:128]),
    .wr_be         (wr_be[31:16]),
    .wr_row        (wr_row[7:4]),
    .wr_last       (wr_last[1]),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[0]),
    .spine_count   (spine_count[0]),
    .spine_valid   (spine_valid[0]),
    .spine_mode    (spine_mode[0]),
    .spine_row     (spine_row[0]),
    .spine_first   (spine_first[0]),
    .spine_last    (spine_last[0]),
    .up_data       (up_data[255:128]),
    .up_count      (up_count[9:5]),
    .up_hold       (up_hold[1]),
    .ctl_start     (ctl_start[0]),
    .ctl_mode      (ctl_mode[0]),
    .ctl_sew       (ctl_sew[0]),
    .ctl_first     (ctl_first[0]),
    .ctl_advance   (ctl_advance[0]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_2 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .tile_id       (3'd2),
    .rd_data       (rd_data[383:256]),
    .rd_data_valid (rd_data_valid[2]),
    .rd_data_ready (rd_data_ready[2]),
    .rd_mask       (rd_mask[47:32]),
    .rd_mask_valid (rd_mask_valid[2]),
    .rd_mask_ready (rd_mask_ready[2]),
    .wr_data       (wr_data[383:256]),
    .wr_be         (wr_be[47:32]),
    .wr_row        (wr_row[11:8]),
    .wr_last       (wr_last[2]),
    .wr_valid      (wr_valid[2]),
    .wr_ready      (wr_ready[2]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[1]),
    .spine_count   (spine_count[1]),
    .spine_valid   (spine_valid[1]),
    .spine_mode    (spine_mode[1]),
    .spine_row     (spine_row[1]),
    .spine_first   (spine_first[1]),
    .spine_last    (spine_last[1]),
    .up_data       (up_data[383:256]),
    .up_count      (up_count[14:10]),
    .up_hold       (up_hold[2]),
    .ctl_start     (ctl_start[1]),
    .ctl_mode      (ctl_mode[1]),
    .ctl_sew       (ctl_sew[1]),
    .ctl_first     (ctl_first[1]),
    .ctl_advance   (ctl_advance[1]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_3 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .tile_id       (3'd3),
    .rd_data       (rd_data[511:384]),
    .rd_data_valid (rd_data_valid[3]),
    .rd_data_ready (rd_data_ready[3]),
    .rd_mask       (rd_mask[63:48]),
    .rd_mask_valid (rd_mask_valid[3]),
    .rd_mask_ready (rd_mask_ready[3]),
    .wr_data       (wr_data[511:384]),
    .wr_be         (wr_be[63:48]),
    .wr_row        (wr_row[15:12]),
    .wr_last       (wr_last[3]),
    .wr_valid      (wr_valid[3]),
    .wr_ready      (wr_ready[3]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[1]),
    .spine_count   (spine_count[1]),
    .spine_valid   (spine_valid[1]),
    .spine_mode    (spine_mode[1]),
    .spine_row     (spine_row[1]),
    .spine_first   (spine_first[1]),
    .spine_last    (spine_last[1]),
    .up_data       (up_data[511:384]),
    .up_count      (up_count[19:15]),
    .up_hold       (up_hold[3]),
    .ctl_start     (ctl_start[1]),
    .ctl_mode      (ctl_mode[1]),
    .ctl_sew       (ctl_sew[1]),
    .ctl_first     (ctl_first[1]),
    .ctl_advance   (ctl_advance[1]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_4 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .tile_id       (3'd4),
    .rd_data       (rd_data[639:512]),
    .rd_data_valid (rd_data_valid[4]),
    .rd_data_ready (rd_data_ready[4]),
    .rd_mask       (rd_mask[79:64]),
    .rd_mask_valid (rd_mask_valid[4]),
    .rd_mask_ready (rd_mask_ready[4]),
    .wr_data       (wr_data[639:512]),
    .wr_be         (wr_be[79:64]),
    .wr_row        (wr_row[19:16]),
    .wr_last       (wr_last[4]),
    .wr_valid      (wr_valid[4]),
    .wr_ready      (wr_ready[4]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[0]),
    .spine_count   (spine_count[0]),
    .spine_valid   (spine_valid[0]),
    .spine_mode    (spine_mode[0]),
    .spine_row     (spine_row[0]),
    .spine_first   (spine_first[0]),
    .spine_last    (spine_last[0]),
    .up_data       (up_data[639:512]),
    .up_count      (up_count[24:20]),
    .up_hold       (up_hold[4]),
    .ctl_start     (ctl_start[0]),
    .ctl_mode      (ctl_mode[0]),
    .ctl_sew       (ctl_sew[0]),
    .ctl_first     (ctl_first[0]),
    .ctl_advance   (ctl_advance[0]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_5 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .tile_id       (3'd5),
    .rd_data       (rd_data[767:640]),
    .rd_data_valid (rd_data_valid[5]),
    .rd_data_ready (rd_data_ready[5]),
    .rd_mask       (rd_mask[95:80]),
    .rd_mask_valid (rd_mask_valid[5]),
    .rd_mask_ready (rd_mask_ready[5]),
    .wr_data       (wr_data[767:640]),
    .wr_be         (wr_be[95:80]),
    .wr_row        (wr_row[23:20]),
    .wr_last       (wr_last[5]),
    .wr_valid      (wr_valid[5]),
    .wr_ready      (wr_ready[5]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[0]),
    .spine_count   (spine_count[0]),
    .spine_valid   (spine_valid[0]),
    .spine_mode    (spine_mode[0]),
    .spine_row     (spine_row[0]),
    .spine_first   (spine_first[0]),
    .spine_last    (spine_last[0]),
    .up_data       (up_data[767:640]),
    .up_count      (up_count[29:25]),
    .up_hold       (up_hold[5]),
    .ctl_start     (ctl_start[0]),
    .ctl_mode      (ctl_mode[0]),
    .ctl_sew       (ctl_sew[0]),
    .ctl_first     (ctl_first[0]),
    .ctl_advance   (ctl_advance[0]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_6 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .tile_id       (3'd6),
    .rd_data       (rd_data[895:768]),
    .rd_data_valid (rd_data_valid[6]),
    .rd_data_ready (rd_data_ready[6]),
    .rd_mask       (rd_mask[111:96]),
    .rd_mask_valid (rd_mask_valid[6]),
    .rd_mask_ready (rd_mask_ready[6]),
    .wr_data       (wr_data[895:768]),
    .wr_be         (wr_be[111:96]),
    .wr_row        (wr_row[27:24]),
    .wr_last       (wr_last[6]),
    .wr_valid      (wr_valid[6]),
    .wr_ready      (wr_ready[6]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[1]),
    .spine_count   (spine_count[1]),
    .spine_valid   (spine_valid[1]),
    .spine_mode    (spine_mode[1]),
    .spine_row     (spine_row[1]),
    .spine_first   (spine_first[1]),
    .spine_last    (spine_last[1]),
    .up_data       (up_data[895:768]),
    .up_count      (up_count[34:30]),
    .up_hold       (up_hold[6]),
    .ctl_start     (ctl_start[1]),
    .ctl_mode      (ctl_mode[1]),
    .ctl_sew       (ctl_sew[1]),
    .ctl_first     (ctl_first[1]),
    .ctl_advance   (ctl_advance[1]),
    .ctl_hold      (ctl_hold)
  );

  vce_tile u_tile_7 (
    .clk           (core_clock),
    .rst_n         (tile_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .tile_id       (3'd7),
    .rd_data       (rd_data[1023:896]),
    .rd_data_valid (rd_data_valid[7]),
    .rd_data_ready (rd_data_ready[7]),
    .rd_mask       (rd_mask[127:112]),
    .rd_mask_valid (rd_mask_valid[7]),
    .rd_mask_ready (rd_mask_ready[7]),
    .wr_data       (wr_data[1023:896]),
    .wr_be         (wr_be[127:112]),
    .wr_row        (wr_row[31:28]),
    .wr_last       (wr_last[7]),
    .wr_valid      (wr_valid[7]),
    .wr_ready      (wr_ready[7]),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset[1]),
    .spine_count   (spine_count[1]),
    .spine_valid   (spine_valid[1]),
    .spine_mode    (spine_mode[1]),
    .spine_row     (spine_row[1]),
    .spine_first   (spine_first[1]),
    .spine_last    (spine_last[1]),
    .up_data       (up_data[1023:896]),
    .up_count      (up_count[39:35]),
    .up_hold       (up_hold[7]),
    .ctl_start     (ctl_start[1]),
    .ctl_mode      (ctl_mode[1]),
    .ctl_sew       (ctl_sew[1]),
    .ctl_first     (ctl_first[1]),
    .ctl_advance   (ctl_advance[1]),
    .ctl_hold      (ctl_hold)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------
  // Chains 32 to 35 are stitched through the top's registers after placement
  assign scan_out[35:32] = '0;

endmodule

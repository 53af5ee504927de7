// ============================================================================
// vce_tile.sv: lane tile of the compress/expand unit
// ============================================================================

module vce_tile
  import vce_pkg::*;
(
  // Bank read port
  input  logic [LANE_BYTES*8-1:0] rd_data,
  input  logic                    rd_data_valid,
  output logic                    rd_data_ready,
  input  logic [LANE_BYTES-1:0]   rd_mask,
  input  logic                    rd_mask_valid,
  output logic                    rd_mask_ready,

  // Bank write port
  output logic [LANE_BYTES*8-1:0] wr_data,
  output logic [LANE_BYTES-1:0]   wr_be,
  output logic [3:0]              wr_row,
  output logic                    wr_last,
  output logic                    wr_valid,
  input  logic                    wr_ready,

  // Spine
  input  logic [ROW_BYTES*8-1:0]  spine_data,
  input  logic [LANES*7-1:0]      spine_offset,
  input  logic [LANES*5-1:0]      spine_count,
  input  logic                    spine_valid,
  input  logic                    spine_mode,
  input  logic [3:0]              spine_row,
  input  logic                    spine_first,
  input  logic                    spine_last,

  // Up
  output logic [LANE_BYTES*8-1:0] up_data,
  output logic [4:0]              up_count,
  output logic                    up_hold,

  // Clock, reset and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out,

  // Control
  input  logic                    ctl_start,
  input  logic                    ctl_mode,
  input  logic [1:0]              ctl_sew,
  input  logic                    ctl_first,
  input  logic                    ctl_advance,
  input  logic                    ctl_hold,
  input  logic [2:0]              tile_id
);

  // --------------------------------------------------------------------------
  // Reset and hold registers
  // --------------------------------------------------------------------------
  logic local_rst_n;
  logic hold;
  logic start;

  always_ff @(posedge clk)
    local_rst_n <= rst_n;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      hold <= 1'b0;
    else
      hold <= ctl_hold;
  end

  // The top keeps ctl_start high through a hold
  assign start = ctl_start & ~hold;

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Read queues
  // --------------------------------------------------------------------------
  logic [LANE_BYTES-1:0]   mask_head;
  logic [LANE_BYTES*8-1:0] row_data;
  logic [LANE_BYTES*8-1:0] source_data;
  logic                    source_load;
  logic                    prime;

  vce_tile_read u_read (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .rd_data_ready (rd_data_ready),
    .rd_mask       (rd_mask),
    .rd_mask_valid (rd_mask_valid),
    .rd_mask_ready (rd_mask_ready),
    .start         (start),
    .start_mode    (ctl_mode),
    .start_first   (ctl_first),
    .prime         (prime),
    .ctl_advance   (ctl_advance),
    .mask_head     (mask_head),
    .row_data      (row_data),
    .source_data   (source_data),
    .source_load   (source_load)
  );

  // --------------------------------------------------------------------------
  // Count and compaction
  // --------------------------------------------------------------------------
  logic                  row_valid;
  logic [LANE_BYTES-1:0] row_mask;

  vce_tile_pack u_pack (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .hold        (hold),
    .start       (start),
    .ctl_mode    (ctl_mode),
    .ctl_sew     (ctl_sew),
    .ctl_first   (ctl_first),
    .mask_head   (mask_head),
    .row_data    (row_data),
    .source_data (source_data),
    .source_load (source_load),
    .prime       (prime),
    .up_count    (up_count),
    .up_data     (up_data),
    .row_valid   (row_valid),
    .row_mask    (row_mask)
  );

  // Checks wait until the reset has been held for five cycles, because a
  // random power-up state can pass through the four reset registers first
  // and breaks these invariants until a real reset has acted. Nothing reads
  // the counter but the checks, so synthesis leaves it out.
  logic [2:0] reset_cycles = '0;
  logic       checks_on    = 1'b0;

  always_ff @(posedge clk) begin
    if (local_rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd5)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd5)
      checks_on <= 1'b1;
  end

  // The row on the spine is the one that left stage 2 three cycles ago
  always_ff @(posedge clk) begin
    if (checks_on && local_rst_n && !hold)
      assert (row_valid == spine_valid);
  end

  // --------------------------------------------------------------------------
  // Network
  // --------------------------------------------------------------------------
  logic                       stage7_valid;
  logic                       stage7_mode;
  logic [3:0]                 stage7_row;
  logic                       stage7_first;
  logic                       stage7_last;
  logic [LANE_BYTES-1:0][7:0] stage7_data;
  logic [LANE_BYTES-1:0]      stage7_cover;
  logic [LANE_BYTES-1:0]      stage7_next;
  logic [LANE_BYTES-1:0]      stage7_mask;
  logic [LANE_BYTES-1:0][3:0] stage7_index;

  vce_tile_network u_network (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .tile_id      (tile_id),
    .spine_data   (spine_data),
    .spine_offset (spine_offset),
    .spine_count  (spine_count),
    .spine_valid  (spine_valid),
    .spine_mode   (spine_mode),
    .spine_row    (spine_row),
    .spine_first  (spine_first),
    .spine_last   (spine_last),
    .row_mask     (row_mask),
    .stage7_valid (stage7_valid),
    .stage7_mode  (stage7_mode),
    .stage7_row   (stage7_row),
    .stage7_first (stage7_first),
    .stage7_last  (stage7_last),
    .stage7_data  (stage7_data),
    .stage7_cover (stage7_cover),
    .stage7_next  (stage7_next),
    .stage7_mask  (stage7_mask),
    .stage7_index (stage7_index)
  );

  // --------------------------------------------------------------------------
  // Split and spread
  // --------------------------------------------------------------------------
  logic                       stage8_valid;
  logic                       stage8_mode;
  logic [3:0]                 stage8_row;
  logic                       stage8_first;
  logic                       stage8_last;
  logic [LANE_BYTES-1:0][7:0] stage8_data;
  logic [LANE_BYTES-1:0]      stage8_current;
  logic [LANE_BYTES-1:0]      stage8_next;

  vce_tile_spread u_spread (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .stage7_valid   (stage7_valid),
    .stage7_mode    (stage7_mode),
    .stage7_row     (stage7_row),
    .stage7_first   (stage7_first),
    .stage7_last    (stage7_last),
    .stage7_data    (stage7_data),
    .stage7_cover   (stage7_cover),
    .stage7_next    (stage7_next),
    .stage7_mask    (stage7_mask),
    .stage7_index   (stage7_index),
    .stage8_valid   (stage8_valid),
    .stage8_mode    (stage8_mode),
    .stage8_row     (stage8_row),
    .stage8_first   (stage8_first),
    .stage8_last    (stage8_last),
    .stage8_data    (stage8_data),
    .stage8_current (stage8_current),
    .stage8_next    (stage8_next)
  );

  // --------------------------------------------------------------------------
  // Carry-over and write port
  // --------------------------------------------------------------------------
  vce_tile_write u_write (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .stage8_valid   (stage8_valid),
    .stage8_mode    (stage8_mode),
    .stage8_row     (stage8_row),
    .stage8_first   (stage8_first),
    .stage8_last    (stage8_last),
    .stage8_data    (stage8_data),
    .stage8_current (stage8_current),
    .stage8_next    (stage8_next),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .wr_row         (wr_row),
    .wr_last        (wr_last),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .up_hold        (up_hold)
  );

endmodule

// ============================================================================
// vce_tile_spread.sv: row split and expand spread
// ============================================================================

module vce_tile_spread
  import vce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         hold,

  input  logic                         stage7_valid,
  input  logic                         stage7_mode,
  input  logic [3:0]                   stage7_row,
  input  logic                         stage7_first,
  input  logic                         stage7_last,
  input  logic [LANE_BYTES-1:0][7:0]   stage7_data,
  input  logic [LANE_BYTES-1:0]        stage7_cover,
  input  logic [LANE_BYTES-1:0]        stage7_next,
  input  logic [LANE_BYTES-1:0]        stage7_mask,
  input  logic [LANE_BYTES-1:0][3:0]   stage7_index,

  output logic                         stage8_valid,
  output logic                         stage8_mode,
  output logic [3:0]                   stage8_row,
  output logic                         stage8_first,
  output logic                         stage8_last,
  output logic [LANE_BYTES-1:0][7:0]   stage8_data,
  output logic [LANE_BYTES-1:0]        stage8_current,
  output logic [LANE_BYTES-1:0]        stage8_next
);

  // --------------------------------------------------------------------------
  // Stage 7: spread by local prefix
  // --------------------------------------------------------------------------
  logic [LANE_BYTES-1:0][7:0] spread_data;
  logic [LANE_BYTES-1:0][7:0] slice_data;
  logic [LANE_BYTES-1:0]      slice_current;
  logic [LANE_BYTES-1:0]      slice_next;

  // Active byte b takes packed byte prefix(b), which is never above b
  for (genvar b = 0; b < LANE_BYTES; b++) begin : g_spread
    always_comb begin
      spread_data[b] = '0;
      for (int k = 0; k <= b; k++)
        spread_data[b] = spread_data[b] | (stage7_data[k] & {8{stage7_index[b] == 4'(k)}});
    end
  end

  // Compress splits the merged bytes by row, expand enables the active bytes
  always_comb begin
    if (stage7_mode == MODE_EXPAND) begin
      slice_data    = spread_data;
      slice_current = stage7_mask;
      slice_next    = '0;
    end else begin
      slice_data    = stage7_data;
      slice_current = stage7_cover & ~stage7_next;
      slice_next    = stage7_cover & stage7_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8 registers
  // --------------------------------------------------------------------------
  logic stage8_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage8_valid <= 1'b0;
    else if (!hold)
      stage8_valid <= stage7_valid;
  end

  vce_clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    (~hold & stage7_valid),
    .scan_en   (scan_en),
    .gated_clk (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_mode    <= stage7_mode;
    stage8_row     <= stage7_row;
    stage8_first   <= stage7_first;
    stage8_last    <= stage7_last;
    stage8_data    <= slice_data;
    stage8_current <= slice_current;
    stage8_next    <= slice_next;
  end

endmodule

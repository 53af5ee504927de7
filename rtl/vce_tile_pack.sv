// ============================================================================
// vce_tile_pack.sv: row start, local count and compaction
// ============================================================================

module vce_tile_pack
  import vce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         hold,

  input  logic                         start,
  input  logic                         ctl_mode,
  input  logic [1:0]                   ctl_sew,
  input  logic                         ctl_first,
  input  logic [LANE_BYTES-1:0]        mask_head,
  input  logic [LANE_BYTES*8-1:0]      row_data,
  input  logic [LANE_BYTES*8-1:0]      source_data,
  input  logic                         source_load,

  output logic                         prime,
  output logic [4:0]                   up_count,
  output logic [LANE_BYTES*8-1:0]      up_data,
  output logic                         row_valid,
  output logic [LANE_BYTES-1:0]        row_mask
);

  // --------------------------------------------------------------------------
  // Stage 2: byte mask and prefix
  // --------------------------------------------------------------------------
  logic [LANE_BYTES-1:0]      byte_mask;
  logic [4:0]                 byte_total;
  logic                       start_compress;

  // Byte b has at most b active bytes ahead of it, so the upper prefix bits
  // of the low bytes are zero and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANE_BYTES-1:0][3:0] byte_prefix;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int b = 0; b < LANE_BYTES; b++) begin
      case (ctl_sew)
        SEW_8:   byte_mask[b] = mask_head[b];
        SEW_16:  byte_mask[b] = mask_head[b/2];
        SEW_32:  byte_mask[b] = mask_head[b/4];
        SEW_64:  byte_mask[b] = mask_head[b/8];
      endcase
    end
  end

  vce_tile_prefix u_prefix (
    .byte_mask (byte_mask),
    .prefix    (byte_prefix),
    .total     (byte_total)
  );

  assign start_compress = start & (ctl_mode == MODE_COMPRESS);

  // --------------------------------------------------------------------------
  // Stage 3 registers
  // --------------------------------------------------------------------------
  logic                             stage3_valid;
  logic                             stage3_mode;
  logic                             stage3_first;
  logic [LANE_BYTES-1:0]            stage3_mask;
  logic [LANE_BYTES-1:0][7:0]       stage3_data;
  logic [LANE_BYTES-1:0][3:0]       stage3_prefix;
  logic                             stage4_valid;
  logic [LANE_BYTES-1:0]            stage4_mask;
  logic                             stage5_valid;
  logic [LANE_BYTES-1:0]            stage5_mask;
  logic                             row_clk;
  logic                             data_clk;
  logic                             stage4_clk;
  logic                             stage5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else if (!hold) begin
      stage3_valid <= start;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  vce_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    stage3_mode  <= ctl_mode;
    stage3_first <= ctl_first;
    stage3_mask  <= byte_mask;
    up_count     <= byte_total;
  end

  vce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (start_compress),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    stage3_data <= row_data;

  assign stage3_prefix[0] = 4'd0;

  for (genvar b = 1; b < LANE_BYTES; b++) begin : g_prefix
    localparam int BITS = $clog2(b + 1);

    logic [BITS-1:0] prefix;

    always_ff @(posedge data_clk)
      prefix <= byte_prefix[b][BITS-1:0];

    assign stage3_prefix[b] = 4'(prefix);
  end

  // --------------------------------------------------------------------------
  // Stage 3: compaction and window load
  // --------------------------------------------------------------------------
  logic [LANE_BYTES-1:0][7:0] packed_data;
  logic                       compress_load;
  logic                       up_clk;

  // Active byte b goes to byte prefix(b), so byte k only looks at b >= k
  always_comb begin
    for (int k = 0; k < LANE_BYTES; k++) begin
      packed_data[k] = '0;
      for (int b = k; b < LANE_BYTES; b++)
        packed_data[k] = packed_data[k]
                       | (stage3_data[b] & {8{stage3_mask[b] & (stage3_prefix[b] == 4'(k))}});
    end
  end

  assign compress_load = ~hold & stage3_valid & (stage3_mode == MODE_COMPRESS);
  assign prime         = ~hold & stage3_valid & (stage3_mode == MODE_EXPAND) & stage3_first;

  vce_clock_gate u_up_gate (
    .clk       (clk),
    .enable    (compress_load | source_load),
    .scan_en   (scan_en),
    .gated_clk (up_clk)
  );

  always_ff @(posedge up_clk)
    up_data <= compress_load ? packed_data : source_data;

  // --------------------------------------------------------------------------
  // Byte mask delay to the spine
  // --------------------------------------------------------------------------
  vce_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (~hold & stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk)
    stage4_mask <= stage3_mask;

  vce_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (~hold & stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk)
    stage5_mask <= stage4_mask;

  assign row_valid = stage5_valid;
  assign row_mask  = stage5_mask;

endmodule

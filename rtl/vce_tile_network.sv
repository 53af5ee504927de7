// ============================================================================
// vce_tile_network.sv: spine rotation, coverage and merge
// ============================================================================

module vce_tile_network
  import vce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         hold,
  input  logic [2:0]                   tile_id,

  input  logic [ROW_BYTES*8-1:0]       spine_data,
  input  logic [LANES*7-1:0]           spine_offset,
  input  logic [LANES*5-1:0]           spine_count,
  input  logic                         spine_valid,
  input  logic                         spine_mode,
  input  logic [3:0]                   spine_row,
  input  logic                         spine_first,
  input  logic                         spine_last,
  input  logic [LANE_BYTES-1:0]        row_mask,

  output logic                         stage7_valid,
  output logic                         stage7_mode,
  output logic [3:0]                   stage7_row,
  output logic                         stage7_first,
  output logic                         stage7_last,
  output logic [LANE_BYTES-1:0][7:0]   stage7_data,
  output logic [LANE_BYTES-1:0]        stage7_cover,
  output logic [LANE_BYTES-1:0]        stage7_next,
  output logic [LANE_BYTES-1:0]        stage7_mask,
  output logic [LANE_BYTES-1:0][3:0]   stage7_index
);

  // --------------------------------------------------------------------------
  // Stage 5: rotation and coverage
  // --------------------------------------------------------------------------
  // Compress places chunk i at destination byte o(i) of the row, and the tile
  // looks at bytes 16 * tile_id to 16 * tile_id + 15. Expand gives chunk i
  // the offset 16 * i - O, with O the tile's own offset, so that the merge
  // returns spine bytes O to O + 15 in order. Both are built side by side and
  // the mode selects last, to keep it off the subtractors.
  logic [6:0]                            own_offset;
  logic [3:0]                            expand_rotate;
  logic [LANE_BYTES-1:0][6:0]            expand_source;
  logic [LANES-1:0][LANE_BYTES-1:0][7:0] chunk_masked;
  logic [LANES-1:0][LANE_BYTES-1:0]      chunk_cover;
  logic [LANE_BYTES-1:0]                 any_cover;
  logic [LANE_BYTES-1:0]                 next_row;
  logic [LANES-1:0]                      chunk_near;
  logic [LANES-1:0]                      chunk_any;

  assign own_offset    = spine_offset[7*tile_id +: 7];
  assign expand_rotate = 4'd0 - own_offset[3:0];

  // Expand byte j comes from spine byte O + j
  for (genvar j = 0; j < LANE_BYTES; j++) begin : g_expand
    assign expand_source[j] = own_offset + 7'(j);
  end

  for (genvar i = 0; i < LANES; i++) begin : g_chunk
    logic [6:0]                      chunk_start;
    logic [4:0]                      chunk_length;
    logic [3:0]                      rotate;
    logic [4:0][LANE_BYTES-1:0][7:0] level;
    logic [7:0]                      end_sum;
    logic [LANE_BYTES-1:0]           from_start;
    logic [LANE_BYTES-1:0]           below_end;
    logic [LANE_BYTES-1:0]           inside_end;
    logic [LANE_BYTES-1:0]           compress_cover;
    logic [LANE_BYTES-1:0]           expand_cover;

    logic [2:0]                      start_slice;
    logic                            shift_first;
    logic                            keep_first;

    assign chunk_start  = spine_offset[7*i +: 7] - {tile_id, 4'b0000};
    assign chunk_length = spine_count[5*i +: 5];
    assign rotate       = (spine_mode == MODE_EXPAND) ? expand_rotate : chunk_start[3:0];

    // A chunk of at most 16 bytes covers bytes of the tile only when its
    // range starts in the tile's slice or in the slice before it. The test
    // looks at the offsets' slice bits alone, so that it stays short.
    assign start_slice   = (spine_mode == MODE_EXPAND) ? 3'(i) - own_offset[6:4]
                                                       : 3'd0 - chunk_start[6:4];
    assign chunk_near[i] = (start_slice == 3'd0) || (start_slice == 3'd1);

    // Four-level rotator, byte j takes chunk byte j - rotate. The first
    // level gives zero for a chunk that is not near, so that the rotator
    // of a chunk that the tile drops does not follow the spine's data.
    assign level[0]    = spine_data[LANE_BYTES*8*i +: LANE_BYTES*8];
    assign shift_first = chunk_near[i] & rotate[0];
    assign keep_first  = chunk_near[i] & ~rotate[0];

    for (genvar j = 0; j < LANE_BYTES; j++) begin : g_first
      assign level[1][j] = (level[0][(j - 1) & (LANE_BYTES - 1)] & {8{shift_first}})
                         | (level[0][j] & {8{keep_first}});
    end

    for (genvar s = 1; s < 4; s++) begin : g_level
      for (genvar j = 0; j < LANE_BYTES; j++) begin : g_byte
        assign level[s+1][j] = rotate[s] ? level[s][(j - (1 << s)) & (LANE_BYTES - 1)]
                                         : level[s][j];
      end
    end

    // Compress byte j is covered when (j - start) mod 128 < length
    assign end_sum    = {1'b0, chunk_start} + {3'b000, chunk_length};
    assign from_start = (chunk_start[6:4] == 3'd0) ? ({LANE_BYTES{1'b1}} << chunk_start[3:0]) : '0;
    assign below_end  = ~({LANE_BYTES{1'b1}} << end_sum[3:0]);
    assign inside_end = (end_sum[7:4] != 4'd0) ? '1 : below_end;

    // A range that passes byte 127 comes back in at byte 0
    assign compress_cover = (from_start & inside_end) | (end_sum[7] ? below_end : '0);

    // Whether the chunk covers any byte, without the byte decode: it starts
    // in the tile's slice and has a byte, or it passes byte 127 by one or
    // more. In expand it takes slice O or, unless O is a slice's first byte,
    // the slice after it.
    assign chunk_any[i] = (spine_mode == MODE_EXPAND)
                        ? (start_slice == 3'd0) || (start_slice == 3'd1 && own_offset[3:0] != 4'd0)
                        : (chunk_start[6:4] == 3'd0 && chunk_length != 5'd0) || (end_sum[7] && end_sum[3:0] != 4'd0);

    for (genvar j = 0; j < LANE_BYTES; j++) begin : g_cover
      assign expand_cover[j]    = expand_source[j][6:4] == 3'(i);
      assign chunk_cover[i][j]  = (spine_mode == MODE_EXPAND) ? expand_cover[j] : compress_cover[j];
      assign chunk_masked[i][j] = level[4][j] & {8{chunk_cover[i][j]}};
    end
  end

  always_comb begin
    any_cover = '0;
    for (int i = 0; i < LANES; i++)
      any_cover = any_cover | chunk_cover[i];
  end

  // Compress bytes below the row's first offset belong to the next row
  for (genvar j = 0; j < LANE_BYTES; j++) begin : g_next
    assign next_row[j] = (spine_mode == MODE_COMPRESS)
                       && ({tile_id, 4'(j)} < spine_offset[6:0]);
  end

  // --------------------------------------------------------------------------
  // Stage 6 registers
  // --------------------------------------------------------------------------
  logic                                  stage6_valid;
  logic                                  stage6_mode;
  logic [3:0]                            stage6_row;
  logic                                  stage6_first;
  logic                                  stage6_last;
  logic [LANES-1:0][LANE_BYTES-1:0][7:0] stage6_bytes;
  logic [LANE_BYTES-1:0]                 stage6_cover;
  logic [LANE_BYTES-1:0]                 stage6_next;
  logic [LANE_BYTES-1:0]                 stage6_mask;
  logic                                  stage6_load;
  logic                                  stage6_clk;

  assign stage6_load = ~hold & spine_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage6_valid <= 1'b0;
    else if (!hold)
      stage6_valid <= spine_valid;
  end

  // One gate per chunk keeps each gate next to its own rotator. A chunk that
  // covers no byte loads zero, so its register is loaded only while the
  // chunk covers a byte or still holds bytes from its last load.
  for (genvar i = 0; i < LANES; i++) begin : g_stage6_chunk
    logic                       chunk_clk;
    logic                       chunk_live;
    logic [LANE_BYTES-1:0][7:0] chunk_bytes;

    always_ff @(posedge clk) begin
      if (!rst_n)
        chunk_live <= 1'b1;
      else if (stage6_load)
        chunk_live <= chunk_any[i];
    end

    vce_clock_gate u_chunk_gate (
      .clk       (clk),
      .enable    (stage6_load & (chunk_live | chunk_any[i])),
      .scan_en   (scan_en),
      .gated_clk (chunk_clk)
    );

    always_ff @(posedge chunk_clk)
      chunk_bytes <= chunk_masked[i];

    assign stage6_bytes[i] = chunk_bytes;
  end

  vce_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage6_load),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_mode  <= spine_mode;
    stage6_row   <= spine_row;
    stage6_first <= spine_first;
    stage6_last  <= spine_last;
    stage6_cover <= any_cover;
    stage6_next  <= next_row;
    stage6_mask  <= row_mask;
  end

  // --------------------------------------------------------------------------
  // Stage 6: merge and expand prefix
  // --------------------------------------------------------------------------
  logic [LANE_BYTES-1:0][7:0] merged;
  logic                       stage7_clk;

  // Byte b has at most b active bytes ahead of it, so the upper prefix bits
  // of the low bytes are zero and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANE_BYTES-1:0][3:0] stage6_prefix;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */
  vce_tile_prefix u_prefix (
    .byte_mask (stage6_mask),
    .prefix    (stage6_prefix),
    .total     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    merged = '0;
    for (int i = 0; i < LANES; i++)
      merged = merged | stage6_bytes[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage7_valid <= 1'b0;
    else if (!hold)
      stage7_valid <= stage6_valid;
  end

  vce_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (~hold & stage6_valid),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_mode  <= stage6_mode;
    stage7_row   <= stage6_row;
    stage7_first <= stage6_first;
    stage7_last  <= stage6_last;
    stage7_data  <= merged;
    stage7_cover <= stage6_cover;
    stage7_next  <= stage6_next;
    stage7_mask  <= stage6_mask;
  end

  assign stage7_index[0] = 4'd0;

  for (genvar b = 1; b < LANE_BYTES; b++) begin : g_index
    localparam int BITS = $clog2(b + 1);

    logic [BITS-1:0] index;

    always_ff @(posedge stage7_clk)
      index <= stage6_prefix[b][BITS-1:0];

    assign stage7_index[b] = 4'(index);
  end

endmodule

// ============================================================================
// vce_top_spine.sv: spine register and expand source window
// ============================================================================

module vce_top_spine
  import vce_pkg::*;
#(
  localparam int COUNT_WIDTH  = $clog2(LANE_BYTES + 1),
  localparam int OFFSET_WIDTH = $clog2(ROW_BYTES),
  localparam int CHUNK_BITS   = LANE_BYTES * 8,
  localparam int ROW_BITS     = ROW_BYTES * 8
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           hold,

  input  logic                           row_valid,
  input  logic                           row_mode,
  input  logic                           row_first,
  input  logic                           row_last,
  input  logic [3:0]                     row_destination,
  input  logic [OFFSET_WIDTH-1:0]        row_position,
  input  logic [LANES*OFFSET_WIDTH-1:0]  row_offset,
  input  logic [LANES*COUNT_WIDTH-1:0]   row_count,
  input  logic                           ctl_advance,
  input  logic [ROW_BITS-1:0]            up_data,

  output logic [ROW_BITS-1:0]            spine_data,
  output logic [LANES*OFFSET_WIDTH-1:0]  spine_offset,
  output logic [LANES*COUNT_WIDTH-1:0]   spine_count,
  output logic                           spine_valid,
  output logic                           spine_mode,
  output logic [3:0]                     spine_row,
  output logic                           spine_first,
  output logic                           spine_last
);

  // --------------------------------------------------------------------------
  // Source register
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0] source_row;
  logic                source_load;
  logic [LANES-1:0]    source_clk;

  assign source_load = ctl_advance & ~hold;

  // One gate per chunk keeps each gated tree within its tile column
  for (genvar i = 0; i < LANES; i++) begin : g_source
    vce_clock_gate u_source_gate (
      .clk       (clk),
      .enable    (source_load),
      .scan_en   (scan_en),
      .gated_clk (source_clk[i])
    );

    logic [CHUNK_BITS-1:0] chunk;

    always_ff @(posedge source_clk[i]) begin
      chunk <= up_data[CHUNK_BITS*i +: CHUNK_BITS];
    end

    assign source_row[CHUNK_BITS*i +: CHUNK_BITS] = chunk;
  end

  // --------------------------------------------------------------------------
  // Window select
  // --------------------------------------------------------------------------
  // Bytes at and above the read position come from the older row U - 1
  logic [ROW_BITS-1:0]  window;
  logic [ROW_BYTES-1:0] older;

  assign older = (row_mode == MODE_EXPAND && row_position != '0) ? {ROW_BYTES{1'b1}} << row_position : '0;

  for (genvar j = 0; j < ROW_BYTES; j++) begin : g_byte
    assign window[8*j +: 8] = older[j] ? source_row[8*j +: 8] : up_data[8*j +: 8];
  end

  // --------------------------------------------------------------------------
  // Spine register
  // --------------------------------------------------------------------------
  logic             spine_load;
  logic [LANES-1:0] spine_clk;

  assign spine_load = row_valid & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spine_valid <= 1'b0;
    else if (!hold)
      spine_valid <= row_valid;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_spine
    vce_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (spine_load),
      .scan_en   (scan_en),
      .gated_clk (spine_clk[i])
    );

    logic [CHUNK_BITS-1:0]   chunk;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [COUNT_WIDTH-1:0]  count;

    always_ff @(posedge spine_clk[i]) begin
      chunk  <= window[CHUNK_BITS*i +: CHUNK_BITS];
      offset <= row_offset[OFFSET_WIDTH*i +: OFFSET_WIDTH];
      count  <= row_count[COUNT_WIDTH*i +: COUNT_WIDTH];
    end

    assign spine_data[CHUNK_BITS*i +: CHUNK_BITS]       = chunk;
    assign spine_offset[OFFSET_WIDTH*i +: OFFSET_WIDTH] = offset;
    assign spine_count[COUNT_WIDTH*i +: COUNT_WIDTH]    = count;
  end

  always_ff @(posedge clk) begin
    if (spine_load) begin
      spine_mode  <= row_mode;
      spine_row   <= row_destination;
      spine_first <= row_first;
      spine_last  <= row_last;
    end
  end

endmodule

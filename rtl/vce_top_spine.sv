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
  input  logic [1:0]                     ctl_advance,
  input  logic [ROW_BITS-1:0]            up_data,

  output logic [ROW_BITS-1:0]            spine_data,
  output logic [1:0][LANES*OFFSET_WIDTH-1:0] spine_offset,
  output logic [1:0][LANES*COUNT_WIDTH-1:0]  spine_count,
  output logic [1:0]                     spine_valid,
  output logic [1:0]                     spine_mode,
  output logic [1:0][3:0]                spine_row,
  output logic [1:0]                     spine_first,
  output logic [1:0]                     spine_last
);

  // --------------------------------------------------------------------------
  // Source register
  // --------------------------------------------------------------------------
  // Tiles 0, 1, 4 and 5 form the west half and the others the east half.
  // Each chunk sits beside its tile and takes the advance of its half.
  logic [ROW_BITS-1:0] source_row;
  logic [LANES-1:0]    source_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_source
    localparam int HALF = (i % 4) / 2;

    vce_clock_gate u_source_gate (
      .clk       (clk),
      .enable    (ctl_advance[HALF] & ~hold),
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
  logic [1:0]       field_clk;

  assign spine_load = row_valid & ~hold;

  for (genvar i = 0; i < LANES; i++) begin : g_spine
    vce_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (spine_load),
      .scan_en   (scan_en),
      .gated_clk (spine_clk[i])
    );

    logic [CHUNK_BITS-1:0] chunk;

    always_ff @(posedge spine_clk[i]) begin
      chunk <= window[CHUNK_BITS*i +: CHUNK_BITS];
    end

    assign spine_data[CHUNK_BITS*i +: CHUNK_BITS] = chunk;
  end

  // Offsets, counts and row fields drive wide logic in every tile, so each
  // half of the unit gets its own copy
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic valid;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else if (!hold)
        valid <= row_valid;
    end

    assign spine_valid[h] = valid;

    vce_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (spine_load),
      .scan_en   (scan_en),
      .gated_clk (field_clk[h])
    );

    logic [LANES*OFFSET_WIDTH-1:0] offset;
    logic [LANES*COUNT_WIDTH-1:0]  count;
    logic                          mode;
    logic [3:0]                    destination;
    logic                          first;
    logic                          last;

    always_ff @(posedge field_clk[h]) begin
      offset      <= row_offset;
      count       <= row_count;
      mode        <= row_mode;
      destination <= row_destination;
      first       <= row_first;
      last        <= row_last;
    end

    assign spine_offset[h] = offset;
    assign spine_count[h]  = count;
    assign spine_mode[h]   = mode;
    assign spine_row[h]    = destination;
    assign spine_first[h]  = first;
    assign spine_last[h]   = last;
  end

endmodule

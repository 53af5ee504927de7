// ============================================================================
// vce_top_pointer.sv: global prefix, pointer update and window advance
// ============================================================================

module vce_top_pointer
  import vce_pkg::*;
#(
  localparam int COUNT_WIDTH   = $clog2(LANE_BYTES + 1),
  localparam int OFFSET_WIDTH  = $clog2(ROW_BYTES),
  localparam int TOTAL_WIDTH   = OFFSET_WIDTH + 1,
  localparam int POINTER_WIDTH = $clog2(ROWS_MAX * ROW_BYTES),
  localparam int LEVELS        = $clog2(LANES)
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           hold,

  input  logic                           ctl_start,
  input  logic                           ctl_mode,
  input  logic                           ctl_first,
  input  logic                           start_last,
  input  logic [3:0]                     start_index,
  input  logic [LANES*COUNT_WIDTH-1:0]   up_count,

  output logic                           row_valid,
  output logic                           row_mode,
  output logic                           row_first,
  output logic                           row_last,
  output logic [3:0]                     row_destination,
  output logic [OFFSET_WIDTH-1:0]        row_position,
  output logic [LANES*OFFSET_WIDTH-1:0]  row_offset,
  output logic [LANES*COUNT_WIDTH-1:0]   row_count,
  output logic [1:0]                     ctl_advance
);

  // --------------------------------------------------------------------------
  // Count cycle register
  // --------------------------------------------------------------------------
  logic       count_valid;
  logic       count_mode;
  logic       count_first;
  logic       count_last;
  logic [3:0] count_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else if (!hold)
      count_valid <= ctl_start;
  end

  always_ff @(posedge clk) begin
    if (ctl_start && !hold) begin
      count_mode  <= ctl_mode;
      count_first <= ctl_first;
      count_last  <= start_last;
      count_index <= start_index;
    end
  end

  // --------------------------------------------------------------------------
  // Global prefix
  // --------------------------------------------------------------------------
  // A log-depth prefix keeps the path from up_count to the pointer at four
  // adder levels, because the pointer loop closes in one cycle.
  logic [TOTAL_WIDTH-1:0]  partial_sum [LEVELS+1][LANES];
  logic [OFFSET_WIDTH-1:0] lane_prefix [LANES];
  logic [TOTAL_WIDTH-1:0]  total;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      partial_sum[0][i] = TOTAL_WIDTH'(up_count[COUNT_WIDTH*i +: COUNT_WIDTH]);

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i >= (1 << level))
          partial_sum[level+1][i] = partial_sum[level][i] + partial_sum[level][i-(1<<level)];
        else
          partial_sum[level+1][i] = partial_sum[level][i];
      end
    end
  end

  always_comb begin
    lane_prefix[0] = '0;
    for (int i = 1; i < LANES; i++)
      lane_prefix[i] = partial_sum[LEVELS][i-1][OFFSET_WIDTH-1:0];
  end

  assign total = partial_sum[LEVELS][LANES-1];

  // --------------------------------------------------------------------------
  // Pointer loop
  // --------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0]      pointer;
  logic [POINTER_WIDTH-1:0]      base;
  logic [POINTER_WIDTH-1:0]      pointer_next;
  logic [OFFSET_WIDTH-1:0]       position;
  logic [LANES*OFFSET_WIDTH-1:0] offset;
  logic [3:0]                    destination;
  logic                          crossing;
  logic                          advance;
  logic                          stage_load;
  logic                          stage_clk;

  assign base         = count_first ? '0 : pointer;
  assign position     = base[OFFSET_WIDTH-1:0];
  assign pointer_next = base + POINTER_WIDTH'(total);

  for (genvar i = 0; i < LANES; i++) begin : g_offset
    assign offset[OFFSET_WIDTH*i +: OFFSET_WIDTH] = position + lane_prefix[i];
  end

  assign destination = (count_mode == MODE_EXPAND) ? count_index : base[POINTER_WIDTH-1:OFFSET_WIDTH];

  // The window moves when the row's bytes pass the end of source row U
  assign crossing = (position == '0) ? (total != '0)
                                     : ({1'b0, position} + total > TOTAL_WIDTH'(ROW_BYTES));
  assign advance  = count_valid & (count_mode == MODE_EXPAND) & ~count_last & crossing;

  // One advance copy for each half of the unit shortens the wires to the far
  // tiles and to the source register chunks beside them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      ctl_advance <= '0;
    end else if (!hold) begin
      row_valid   <= count_valid;
      ctl_advance <= {2{advance}};
    end
  end

  assign stage_load = count_valid & ~hold;

  vce_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pointer         <= pointer_next;
    row_offset      <= offset;
    row_count       <= up_count;
    row_position    <= position;
    row_destination <= destination;
    row_mode        <= count_mode;
    row_first       <= count_first;
    row_last        <= count_last;
  end

endmodule

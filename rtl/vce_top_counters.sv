// ============================================================================
// vce_top_counters.sv: OPS, ROWS and HOLDS event counters
// ============================================================================

module vce_top_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        done_event,
  input  logic        row_event,
  input  logic        hold_event,

  input  logic        write_ops,
  input  logic        write_rows,
  input  logic        write_holds,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,

  output logic [31:0] ops_count,
  output logic [31:0] rows_count,
  output logic [31:0] holds_count
);

  logic [31:0] byte_mask;

  for (genvar b = 0; b < 4; b++) begin : g_byte_mask
    assign byte_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // A write strobe from the csr domain spans two core_clk cycles. The counter
  // takes the written bytes at both edges and drops the events of both.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ops_count <= '0;
    else if (write_ops)
      ops_count <= (ops_count & ~byte_mask) | (write_data & byte_mask);
    else if (done_event)
      ops_count <= ops_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rows_count <= '0;
    else if (write_rows)
      rows_count <= (rows_count & ~byte_mask) | (write_data & byte_mask);
    else if (row_event)
      rows_count <= rows_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      holds_count <= '0;
    else if (write_holds)
      holds_count <= (holds_count & ~byte_mask) | (write_data & byte_mask);
    else if (hold_event)
      holds_count <= holds_count + 32'd1;
  end

endmodule

// ============================================================================
// vce_top_start.sv: lane alignment and row start register
// ============================================================================

module vce_top_start
  import vce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  input  logic [LANES-1:0] rd_data_valid,
  input  logic [LANES-1:0] rd_data_ready,
  input  logic [LANES-1:0] rd_mask_valid,
  input  logic [LANES-1:0] rd_mask_ready,

  input  logic             row_available,
  input  logic             row_mode,
  input  logic [1:0]       row_sew,
  input  logic             row_first,
  input  logic             row_last,
  input  logic [3:0]       row_index,
  output logic             row_claim,

  output logic             ctl_start,
  output logic             ctl_mode,
  output logic [1:0]       ctl_sew,
  output logic             ctl_first,
  output logic             start_last,
  output logic [3:0]       start_index
);

  localparam int DATA_WIDTH = $clog2(SOURCE_DEPTH + 1);
  localparam int MASK_WIDTH = $clog2(MASK_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Unclaimed beats per lane
  // --------------------------------------------------------------------------
  logic [LANES-1:0]      data_arrival;
  logic [LANES-1:0]      mask_arrival;
  logic [LANES-1:0]      data_present;
  logic [LANES-1:0]      mask_present;
  logic [DATA_WIDTH-1:0] data_unclaimed [LANES];
  logic [MASK_WIDTH-1:0] mask_unclaimed [LANES];

  assign data_arrival = rd_data_valid & rd_data_ready;
  assign mask_arrival = rd_mask_valid & rd_mask_ready;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    assign data_present[t] = data_arrival[t] | (data_unclaimed[t] != '0);
    assign mask_present[t] = mask_arrival[t] | (mask_unclaimed[t] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_unclaimed[t] <= '0;
        mask_unclaimed[t] <= '0;
      end else begin
        data_unclaimed[t] <= data_unclaimed[t] + DATA_WIDTH'(data_arrival[t]) - DATA_WIDTH'(row_claim);
        mask_unclaimed[t] <= mask_unclaimed[t] + MASK_WIDTH'(mask_arrival[t]) - MASK_WIDTH'(row_claim);
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) data_unclaimed[t] <= DATA_WIDTH'(SOURCE_DEPTH));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) mask_unclaimed[t] <= MASK_WIDTH'(MASK_DEPTH));
  end

  // --------------------------------------------------------------------------
  // Start register
  // --------------------------------------------------------------------------
  // Beats handshaken in this cycle count, so aligned lanes lose no cycle
  assign row_claim = row_available & (&data_present) & (&mask_present) & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctl_start <= 1'b0;
    else if (!hold)
      ctl_start <= row_claim;
  end

  always_ff @(posedge clk) begin
    if (row_claim) begin
      ctl_mode    <= row_mode;
      ctl_sew     <= row_sew;
      ctl_first   <= row_first;
      start_last  <= row_last;
      start_index <= row_index;
    end
  end

endmodule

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

  output logic             row_take,
  output logic [1:0]       ctl_start,
  output logic [1:0]       ctl_mode,
  output logic [1:0][1:0]  ctl_sew,
  output logic [1:0]       ctl_first,
  output logic             start_valid,
  output logic             start_mode,
  output logic             start_first,
  output logic             start_last,
  output logic [3:0]       start_index
);

  localparam int DATA_WIDTH = $clog2(SOURCE_DEPTH + 1);
  localparam int MASK_WIDTH = $clog2(MASK_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Check enable
  // --------------------------------------------------------------------------
  // Checks wait until the reset has been held for five cycles, because a
  // random power-up state can pass through the four reset registers first
  // and breaks these invariants until a real reset has acted. Nothing reads
  // the counter but the checks, so synthesis leaves it out.
  logic [2:0] reset_cycles = '0;
  logic       checks_on    = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd5)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd5)
      checks_on <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Queued beats per lane
  // --------------------------------------------------------------------------
  // The counts hold the beats in each tile's queues that no started row has
  // taken yet. They move with the port handshakes and with the registered
  // start, never with this cycle's start decision, so that the late
  // handshakes reach the decision through a few gates and no adder.
  logic [LANES-1:0]      data_arrival;
  logic [LANES-1:0]      mask_arrival;
  logic [LANES-1:0]      data_present;
  logic [LANES-1:0]      mask_present;
  logic [DATA_WIDTH-1:0] data_queued [LANES];
  logic [MASK_WIDTH-1:0] mask_queued [LANES];

  assign data_arrival = rd_data_valid & rd_data_ready;
  assign mask_arrival = rd_mask_valid & rd_mask_ready;
  assign row_take     = start_valid & ~hold;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    logic data_spare;
    logic mask_spare;

    // A beat is free for a new row unless the registered start holds it
    assign data_spare      = start_valid ? (data_queued[t] > DATA_WIDTH'(1)) : (data_queued[t] != '0);
    assign mask_spare      = start_valid ? (mask_queued[t] > MASK_WIDTH'(1)) : (mask_queued[t] != '0);
    assign data_present[t] = data_arrival[t] | data_spare;
    assign mask_present[t] = mask_arrival[t] | mask_spare;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_queued[t] <= '0;
      end else begin
        case ({data_arrival[t], row_take})
          2'b10:   data_queued[t] <= data_queued[t] + DATA_WIDTH'(1);
          2'b01:   data_queued[t] <= data_queued[t] - DATA_WIDTH'(1);
          default: data_queued[t] <= data_queued[t];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_queued[t] <= '0;
      end else begin
        case ({mask_arrival[t], row_take})
          2'b10:   mask_queued[t] <= mask_queued[t] + MASK_WIDTH'(1);
          2'b01:   mask_queued[t] <= mask_queued[t] - MASK_WIDTH'(1);
          default: mask_queued[t] <= mask_queued[t];
        endcase
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) data_queued[t] <= DATA_WIDTH'(SOURCE_DEPTH));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) mask_queued[t] <= MASK_WIDTH'(MASK_DEPTH));
  end

  // --------------------------------------------------------------------------
  // Start register
  // --------------------------------------------------------------------------
  // Beats handshaken in this cycle count, so aligned lanes lose no cycle
  logic row_claim;

  assign row_claim = row_available & (&data_present) & (&mask_present) & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_valid <= 1'b0;
    else if (!hold)
      start_valid <= row_claim;
  end

  always_ff @(posedge clk) begin
    if (row_claim) begin
      start_mode  <= row_mode;
      start_first <= row_first;
      start_last  <= row_last;
      start_index <= row_index;
    end
  end

  // One copy for each half of the unit shortens the wires to the far tiles
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       start;
    logic       mode;
    logic [1:0] sew;
    logic       first;

    always_ff @(posedge clk) begin
      if (!rst_n)
        start <= 1'b0;
      else if (!hold)
        start <= row_claim;
    end

    always_ff @(posedge clk) begin
      if (row_claim) begin
        mode  <= row_mode;
        sew   <= row_sew;
        first <= row_first;
      end
    end

    assign ctl_start[h] = start;
    assign ctl_mode[h]  = mode;
    assign ctl_sew[h]   = sew;
    assign ctl_first[h] = first;
  end

endmodule

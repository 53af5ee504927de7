// ============================================================================
// vce_top_sequencer.sv: micro-op queue, row issue and completion
// ============================================================================

module vce_top_sequencer
  import vce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ctrl_mode,
  input  logic             uop_valid,
  output logic             uop_ready,
  input  logic [5:0]       uop_fields,

  input  logic             row_claim,
  output logic             row_available,
  output logic             row_mode,
  output logic [1:0]       row_sew,
  output logic             row_first,
  output logic             row_last,
  output logic [3:0]       row_index,

  input  logic [LANES-1:0] wr_valid,
  input  logic [LANES-1:0] wr_ready,
  input  logic [LANES-1:0] wr_last,
  output logic             uop_done,
  output logic             busy
);

  // At most 20 micro-ops are accepted and not done at STAGE_DEPTH 8: two
  // queued and one row in each of eight stages, the carry-over, the write
  // port and the staging entries of the slowest lane. Five bits cover them.
  localparam int PENDING_WIDTH = 5;

  // --------------------------------------------------------------------------
  // Micro-op queue
  // --------------------------------------------------------------------------
  logic            push;
  logic            pop;
  logic            write_slot;
  logic            read_slot;
  logic [1:0]      occupancy;
  logic [1:0]      occupancy_next;
  logic [1:0]      entry_load;
  logic [1:0]      entry_clk;
  logic [1:0]      entry_mode;
  logic [1:0][1:0] entry_sew;
  logic [1:0][3:0] entry_last_row;

  assign push           = uop_valid & uop_ready;
  assign pop            = row_claim & row_last;
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy  <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      uop_ready  <= 1'b0;
    end else begin
      occupancy  <= occupancy_next;
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      uop_ready  <= occupancy_next != 2'd2;
    end
  end

  assign entry_load[0] = push & ~write_slot;
  assign entry_load[1] = push & write_slot;

  // The mode is taken from CTRL at the edge that accepts the micro-op
  for (genvar k = 0; k < 2; k++) begin : g_entry
    vce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic       mode;
    logic [1:0] sew;
    logic [3:0] last_row;

    always_ff @(posedge entry_clk[k]) begin
      mode     <= ctrl_mode;
      sew      <= uop_fields[1:0];
      last_row <= uop_fields[5:2];
    end

    assign entry_mode[k]     = mode;
    assign entry_sew[k]      = sew;
    assign entry_last_row[k] = last_row;
  end

  // --------------------------------------------------------------------------
  // Row issue
  // --------------------------------------------------------------------------
  assign row_available = occupancy != 2'd0;
  assign row_mode      = entry_mode[read_slot];
  assign row_sew       = entry_sew[read_slot];
  assign row_first     = row_index == 4'd0;
  assign row_last      = row_index == entry_last_row[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_index <= '0;
    else if (pop)
      row_index <= '0;
    else if (row_claim)
      row_index <= row_index + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  logic [LANES-1:0]         last_write;
  logic [LANES-1:0]         lane_finished;
  logic                     all_finished;
  logic [PENDING_WIDTH-1:0] lane_pending [LANES];
  logic [PENDING_WIDTH-1:0] outstanding;

  assign last_write = wr_valid & wr_ready & wr_last;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    assign lane_finished[t] = last_write[t] | (lane_pending[t] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_pending[t] <= '0;
      else
        lane_pending[t] <= lane_pending[t] + PENDING_WIDTH'(last_write[t]) - PENDING_WIDTH'(all_finished);
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(last_write[t] && lane_pending[t] == '1));
  end

  // Each lane writes its micro-ops in order, so the oldest one is done when
  // every lane has one unreported last write.
  assign all_finished = &lane_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_done    <= 1'b0;
      outstanding <= '0;
    end else begin
      uop_done    <= all_finished;
      outstanding <= outstanding + PENDING_WIDTH'(push) - PENDING_WIDTH'(all_finished);
    end
  end

  assign busy = outstanding != '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !row_available));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(all_finished && outstanding == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !all_finished && outstanding == '1));

endmodule

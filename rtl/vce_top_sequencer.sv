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

  input  logic             start_valid,
  input  logic             row_take,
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

  // At most 14 + STAGE_DEPTH micro-ops are accepted and not done: four
  // queued and one row in each of eight stages, the carry-over, the write
  // port and the staging entries of the slowest lane. Five bits cover every
  // depth up to 8.
  localparam int PENDING_WIDTH = 5;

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
  // Micro-op queue
  // --------------------------------------------------------------------------
  // Four entries let one-row micro-ops follow each other at one row a cycle,
  // since a micro-op leaves the queue only when its last row's start moves on.
  localparam int UOP_DEPTH = 4;
  localparam int SLOT_WIDTH = $clog2(UOP_DEPTH);

  logic                                push;
  logic                                pop;
  logic [SLOT_WIDTH-1:0]               write_slot;
  logic [SLOT_WIDTH-1:0]               read_slot;
  logic                                head_last;
  logic [3:0]                          head_index;
  logic [SLOT_WIDTH:0]                 occupancy;
  logic [SLOT_WIDTH:0]                 occupancy_next;
  logic [UOP_DEPTH-1:0]                entry_load;
  logic [UOP_DEPTH-1:0]                entry_clk;
  logic [UOP_DEPTH-1:0]                entry_mode;
  logic [UOP_DEPTH-1:0][1:0]           entry_sew;
  logic [UOP_DEPTH-1:0][3:0]           entry_last_row;

  // The head row leaves when the registered start that holds it moves on
  assign push           = uop_valid & uop_ready;
  assign pop            = row_take & head_last;
  assign occupancy_next = occupancy + (SLOT_WIDTH+1)'(push) - (SLOT_WIDTH+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy  <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      uop_ready  <= 1'b0;
    end else begin
      occupancy  <= occupancy_next;
      write_slot <= write_slot + SLOT_WIDTH'(push);
      read_slot  <= read_slot + SLOT_WIDTH'(pop);
      uop_ready  <= occupancy_next != (SLOT_WIDTH+1)'(UOP_DEPTH);
    end
  end

  // The mode is taken from CTRL at the edge that accepts the micro-op
  for (genvar k = 0; k < UOP_DEPTH; k++) begin : g_entry
    assign entry_load[k] = push & (write_slot == SLOT_WIDTH'(k));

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
  // While the start register holds the head row, the row offered for the
  // next start is the one after it. Every input of this choice is a
  // register, so the start decision only waits for the port handshakes.
  logic [SLOT_WIDTH-1:0] next_slot;
  logic [3:0]            next_index;

  assign head_last  = head_index == entry_last_row[read_slot];
  assign next_slot  = head_last ? read_slot + SLOT_WIDTH'(1) : read_slot;
  assign next_index = head_last ? 4'd0 : head_index + 4'd1;

  always_comb begin
    if (start_valid) begin
      row_available = head_last ? (occupancy > (SLOT_WIDTH+1)'(1)) : 1'b1;
      row_mode      = entry_mode[next_slot];
      row_sew       = entry_sew[next_slot];
      row_index     = next_index;
      row_first     = next_index == 4'd0;
      row_last      = next_index == entry_last_row[next_slot];
    end else begin
      row_available = occupancy != '0;
      row_mode      = entry_mode[read_slot];
      row_sew       = entry_sew[read_slot];
      row_index     = head_index;
      row_first     = head_index == 4'd0;
      row_last      = head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_index <= '0;
    else if (row_take)
      head_index <= next_index;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  // Each lane writes its micro-ops in order, so the oldest one is done when
  // every lane holds one unreported last write. The decision reads only the
  // pending counts, so the late wr_ready handshakes feed nothing but their
  // own lane's count.
  logic [LANES-1:0]         last_write;
  logic [LANES-1:0]         lane_finished;
  logic                     all_finished;
  logic [PENDING_WIDTH-1:0] lane_pending [LANES];
  logic [PENDING_WIDTH-1:0] outstanding;

  assign last_write = wr_valid & wr_ready & wr_last;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    assign lane_finished[t] = lane_pending[t] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_pending[t] <= '0;
      else
        lane_pending[t] <= lane_pending[t] + PENDING_WIDTH'(last_write[t]) - PENDING_WIDTH'(all_finished);
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(last_write[t] && lane_pending[t] == '1));
  end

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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(row_take && occupancy == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(all_finished && outstanding == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(push && !all_finished && outstanding == '1));

endmodule

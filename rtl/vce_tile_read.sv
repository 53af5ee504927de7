// ============================================================================
// vce_tile_read.sv: lane data and mask queues
// ============================================================================

module vce_tile_read
  import vce_pkg::*;
#(
  localparam int SOURCE_BITS = $clog2(SOURCE_DEPTH + 1),
  localparam int MASK_BITS   = $clog2(MASK_DEPTH + 1)
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,

  input  logic [LANE_BYTES*8-1:0] rd_data,
  input  logic                    rd_data_valid,
  output logic                    rd_data_ready,
  input  logic [LANE_BYTES-1:0]   rd_mask,
  input  logic                    rd_mask_valid,
  output logic                    rd_mask_ready,

  input  logic                    start,
  input  logic                    start_mode,
  input  logic                    start_first,
  input  logic                    prime,
  input  logic                    ctl_advance,

  output logic [LANE_BYTES-1:0]   mask_head,
  output logic [LANE_BYTES*8-1:0] row_data,
  output logic [LANE_BYTES*8-1:0] source_data,
  output logic                    source_load
);

  // --------------------------------------------------------------------------
  // Data queue control
  // --------------------------------------------------------------------------
  logic                    data_push;
  logic [SOURCE_DEPTH-1:0] write_pointer;
  logic [SOURCE_DEPTH-1:0] row_pointer;
  logic [SOURCE_DEPTH-1:0] head_pointer;
  logic [SOURCE_DEPTH-1:0] row_pointer_step;
  logic [SOURCE_DEPTH-1:0] head_pointer_step;
  logic [SOURCE_BITS-1:0]  unclaimed_count;
  logic [SOURCE_BITS-1:0]  unclaimed_next;
  logic [SOURCE_BITS-1:0]  claimed_count;
  logic [SOURCE_BITS-1:0]  claimed_next;
  logic [SOURCE_BITS:0]    occupancy_next;
  logic                    start_compress;
  logic                    claim_first;
  logic                    claim_next;
  logic                    load_wanted;
  logic                    source_present;
  logic                    load_pending;

  assign data_push         = rd_data_valid & rd_data_ready;
  assign row_pointer_step  = {row_pointer[SOURCE_DEPTH-2:0], row_pointer[SOURCE_DEPTH-1]};
  assign head_pointer_step = {head_pointer[SOURCE_DEPTH-2:0], head_pointer[SOURCE_DEPTH-1]};

  // Claims by row starts
  assign start_compress = start & (start_mode == MODE_COMPRESS);
  assign claim_first    = start & (start_mode == MODE_EXPAND) & start_first;
  assign claim_next     = start & (start_mode == MODE_EXPAND) & ~start_first;

  // An advance can name the data beat of a row that has not started, when a
  // lane lags, and the beat may not even have arrived. The load then waits
  // for that row's start, which always comes before the row needs its window.
  assign load_wanted    = ~hold & (prime | ctl_advance | load_pending);
  assign source_present = (claimed_count != '0) | start;
  assign source_load    = load_wanted & source_present;

  // Counts after this cycle
  assign unclaimed_next = unclaimed_count
                        + SOURCE_BITS'(data_push)
                        - SOURCE_BITS'(start);

  always_comb begin
    if (start_compress)
      claimed_next = '0;
    else if (claim_first)
      claimed_next = SOURCE_BITS'(1);
    else
      claimed_next = claimed_count
                   + SOURCE_BITS'(claim_next)
                   - SOURCE_BITS'(source_load);
  end

  assign occupancy_next = {1'b0, unclaimed_next} + {1'b0, claimed_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= SOURCE_DEPTH'(1);
      row_pointer     <= SOURCE_DEPTH'(1);
      head_pointer    <= SOURCE_DEPTH'(1);
      unclaimed_count <= '0;
      claimed_count   <= '0;
      load_pending    <= 1'b0;
      rd_data_ready   <= 1'b0;
    end else begin
      if (data_push)
        write_pointer <= {write_pointer[SOURCE_DEPTH-2:0], write_pointer[SOURCE_DEPTH-1]};

      if (start)
        row_pointer <= row_pointer_step;

      // A new micro-op releases every older entry
      if (start_compress)
        head_pointer <= row_pointer_step;
      else if (claim_first)
        head_pointer <= row_pointer;
      else if (source_load)
        head_pointer <= head_pointer_step;

      if (!hold)
        load_pending <= load_wanted & ~source_present;

      unclaimed_count <= unclaimed_next;
      claimed_count   <= claimed_next;
      rd_data_ready   <= occupancy_next < (SOURCE_BITS + 1)'(SOURCE_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Data queue entries
  // --------------------------------------------------------------------------
  logic [SOURCE_DEPTH-1:0][LANE_BYTES*8-1:0] row_term;
  logic [SOURCE_DEPTH-1:0][LANE_BYTES*8-1:0] head_term;

  for (genvar k = 0; k < SOURCE_DEPTH; k++) begin : g_source
    logic                    entry_clk;
    logic [LANE_BYTES*8-1:0] entry;

    vce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (data_push & write_pointer[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= rd_data;

    assign row_term[k]  = entry & {(LANE_BYTES*8){row_pointer[k]}};
    assign head_term[k] = entry & {(LANE_BYTES*8){head_pointer[k]}};
  end

  // Compress read at the start, expand read at the window load
  always_comb begin
    row_data    = '0;
    source_data = '0;
    for (int k = 0; k < SOURCE_DEPTH; k++) begin
      row_data    = row_data | row_term[k];
      source_data = source_data | head_term[k];
    end
  end

  // --------------------------------------------------------------------------
  // Mask queue
  // --------------------------------------------------------------------------
  logic                  mask_push;
  logic [MASK_DEPTH-1:0] mask_write_pointer;
  logic [MASK_DEPTH-1:0] mask_read_pointer;
  logic [MASK_BITS-1:0]  mask_count;
  logic [MASK_BITS-1:0]  mask_count_next;

  assign mask_push       = rd_mask_valid & rd_mask_ready;
  assign mask_count_next = mask_count + MASK_BITS'(mask_push) - MASK_BITS'(start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_write_pointer <= MASK_DEPTH'(1);
      mask_read_pointer  <= MASK_DEPTH'(1);
      mask_count         <= '0;
      rd_mask_ready      <= 1'b0;
    end else begin
      if (mask_push)
        mask_write_pointer <= {mask_write_pointer[MASK_DEPTH-2:0], mask_write_pointer[MASK_DEPTH-1]};

      if (start)
        mask_read_pointer <= {mask_read_pointer[MASK_DEPTH-2:0], mask_read_pointer[MASK_DEPTH-1]};

      mask_count    <= mask_count_next;
      rd_mask_ready <= mask_count_next < MASK_BITS'(MASK_DEPTH);
    end
  end

  logic [MASK_DEPTH-1:0][LANE_BYTES-1:0] mask_term;

  for (genvar k = 0; k < MASK_DEPTH; k++) begin : g_mask
    logic                  entry_clk;
    logic [LANE_BYTES-1:0] entry;

    vce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (mask_push & mask_write_pointer[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= rd_mask;

    assign mask_term[k] = entry & {LANE_BYTES{mask_read_pointer[k]}};
  end

  always_comb begin
    mask_head = '0;
    for (int k = 0; k < MASK_DEPTH; k++)
      mask_head = mask_head | mask_term[k];
  end

endmodule

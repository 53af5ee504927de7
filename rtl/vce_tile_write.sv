// ============================================================================
// vce_tile_write.sv: carry-over, staging queue and write port
// ============================================================================

module vce_tile_write
  import vce_pkg::*;
#(
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH + 1)
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         hold,

  input  logic                         stage8_valid,
  input  logic                         stage8_mode,
  input  logic [3:0]                   stage8_row,
  input  logic                         stage8_first,
  input  logic                         stage8_last,
  input  logic [LANE_BYTES-1:0][7:0]   stage8_data,
  input  logic [LANE_BYTES-1:0]        stage8_current,
  input  logic [LANE_BYTES-1:0]        stage8_next,

  output logic [LANE_BYTES*8-1:0]      wr_data,
  output logic [LANE_BYTES-1:0]        wr_be,
  output logic [3:0]                   wr_row,
  output logic                         wr_last,
  output logic                         wr_valid,
  input  logic                         wr_ready,

  output logic                         up_hold
);

  // --------------------------------------------------------------------------
  // Stage 8: parts of the row
  // --------------------------------------------------------------------------
  logic current_any;
  logic next_any;
  logic current_last;
  logic next_last;
  logic current_wanted;

  assign current_any    = |stage8_current;
  assign next_any       = |stage8_next;
  assign current_last   = stage8_last & ~next_any;
  assign next_last      = stage8_last & next_any;
  assign current_wanted = current_any | current_last | (stage8_mode == MODE_EXPAND);

  // --------------------------------------------------------------------------
  // Stage 8: write slot
  // --------------------------------------------------------------------------
  logic                       carry_valid;
  logic [LANE_BYTES-1:0][7:0] carry_data;
  logic [LANE_BYTES-1:0]      carry_be;
  logic [3:0]                 carry_row;
  logic                       carry_last;

  logic                       merge_carry;
  logic                       carry_alone;
  logic                       current_alone;
  logic                       slot_valid;
  logic [LANE_BYTES-1:0][7:0] slot_data;
  logic [LANE_BYTES-1:0]      slot_be;
  logic [3:0]                 slot_row;
  logic                       slot_last;
  logic                       carry_take_current;
  logic                       carry_take_next;
  logic                       carry_clk;

  // Slot rules in order: merge, carry alone, current alone
  assign merge_carry   = carry_valid & stage8_valid & ~stage8_first & (carry_row == stage8_row);
  assign carry_alone   = carry_valid & ~merge_carry;
  assign current_alone = ~carry_valid & stage8_valid & current_wanted;
  assign slot_valid    = ~hold & (merge_carry | carry_alone | current_alone);

  for (genvar j = 0; j < LANE_BYTES; j++) begin : g_slot
    assign slot_data[j] = (current_alone | (merge_carry & stage8_current[j])) ? stage8_data[j]
                                                                             : carry_data[j];
  end

  assign slot_be   = (carry_valid ? carry_be : '0) | (carry_alone ? '0 : stage8_current);
  assign slot_row  = carry_valid ? carry_row : stage8_row;
  assign slot_last = carry_alone ? carry_last : current_last;

  // Part kept for the next cycle
  assign carry_take_current = carry_alone & stage8_valid & current_wanted;
  assign carry_take_next    = stage8_valid & ~carry_alone & next_any;

  always_ff @(posedge clk) begin
    if (!rst_n)
      carry_valid <= 1'b0;
    else if (!hold)
      carry_valid <= carry_take_current | carry_take_next;
  end

  vce_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (~hold & (carry_take_current | carry_take_next)),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data <= stage8_data;
    carry_be   <= carry_take_current ? stage8_current : stage8_next;
    carry_row  <= carry_take_current ? stage8_row : stage8_row + 4'd1;
    carry_last <= carry_take_current ? current_last : next_last;
  end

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

  // A part taken into the carry starts its row at byte 0, so it has no next part
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !hold && carry_take_current)
      assert (!next_any);
  end

  // --------------------------------------------------------------------------
  // Staging queue control
  // --------------------------------------------------------------------------
  logic                   port_free;
  logic                   stage_empty;
  logic                   direct;
  logic                   stage_push;
  logic                   stage_pop;
  logic                   port_load;
  logic [STAGE_DEPTH-1:0] stage_write_pointer;
  logic [STAGE_DEPTH-1:0] stage_read_pointer;
  logic [STAGE_BITS-1:0]  stage_count;
  logic [STAGE_BITS-1:0]  stage_count_next;

  assign port_free        = ~wr_valid | wr_ready;
  assign stage_empty      = stage_count == '0;
  assign direct           = slot_valid & stage_empty & port_free;
  assign stage_push       = slot_valid & ~direct;
  assign stage_pop        = port_free & ~stage_empty;
  assign port_load        = stage_pop | direct;
  assign stage_count_next = stage_count + STAGE_BITS'(stage_push) - STAGE_BITS'(stage_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_pointer <= STAGE_DEPTH'(1);
      stage_read_pointer  <= STAGE_DEPTH'(1);
      stage_count         <= '0;
      up_hold             <= 1'b0;
    end else begin
      if (stage_push)
        stage_write_pointer <= {stage_write_pointer[STAGE_DEPTH-2:0], stage_write_pointer[STAGE_DEPTH-1]};

      if (stage_pop)
        stage_read_pointer <= {stage_read_pointer[STAGE_DEPTH-2:0], stage_read_pointer[STAGE_DEPTH-1]};

      stage_count <= stage_count_next;
      up_hold     <= (wr_valid & ~wr_ready) | (stage_count_next != '0);
    end
  end

  // The hold stops the pipeline before a third slice can arrive
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && stage_push && !stage_pop)
      assert (stage_count != STAGE_BITS'(STAGE_DEPTH));
  end

  // --------------------------------------------------------------------------
  // Staging queue entries
  // --------------------------------------------------------------------------
  localparam int ENTRY_BITS = LANE_BYTES * 8 + LANE_BYTES + 4 + 1;

  logic [ENTRY_BITS-1:0]                  slot_entry;
  logic [ENTRY_BITS-1:0]                  stage_head;
  logic [STAGE_DEPTH-1:0][ENTRY_BITS-1:0] stage_term;

  assign slot_entry = {slot_data, slot_be, slot_row, slot_last};

  for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_stage
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    vce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stage_push & stage_write_pointer[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= slot_entry;

    assign stage_term[k] = entry & {ENTRY_BITS{stage_read_pointer[k]}};
  end

  always_comb begin
    stage_head = '0;
    for (int k = 0; k < STAGE_DEPTH; k++)
      stage_head = stage_head | stage_term[k];
  end

  // --------------------------------------------------------------------------
  // Write-port register
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] port_entry;
  logic                  port_clk;

  assign port_entry = stage_empty ? slot_entry : stage_head;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else if (port_free)
      wr_valid <= ~stage_empty | slot_valid;
  end

  // The gate opens in reset as well, so that the byte enables clear
  vce_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    wr_data <= port_entry[ENTRY_BITS-1 -: LANE_BYTES*8];
    wr_row  <= port_entry[4:1];
    wr_last <= port_entry[0];
    if (!rst_n)
      wr_be <= '0;
    else
      wr_be <= port_entry[LANE_BYTES+4:5];
  end

endmodule

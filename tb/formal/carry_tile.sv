// ============================================================================
// carry_tile.sv: tile mutant 95 and top mutant 4 never take effect
// ============================================================================

module carry_tile
  import vce_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  rd_data,
  input  logic          rd_data_valid,
  input  logic [15:0]   rd_mask,
  input  logic          rd_mask_valid,
  input  logic          wr_ready,
  input  logic [1023:0] spine_data,
  input  logic [55:0]   spine_offset,
  input  logic [39:0]   spine_count,
  input  logic          spine_valid,
  input  logic          spine_mode,
  input  logic [3:0]    spine_row,
  input  logic          spine_first,
  input  logic          spine_last,
  input  logic          ctl_start,
  input  logic          ctl_mode,
  input  logic [1:0]    ctl_sew,
  input  logic          ctl_first,
  input  logic          ctl_advance,
  input  logic          ctl_hold,
  input  logic [2:0]    tile_id,
  output logic          bad,
  output logic          allowed
);

  vce_tile dut (
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .rd_data_ready (),
    .rd_mask       (rd_mask),
    .rd_mask_valid (rd_mask_valid),
    .rd_mask_ready (),
    .wr_data       (),
    .wr_be         (),
    .wr_row        (),
    .wr_last       (),
    .wr_valid      (),
    .wr_ready      (wr_ready),
    .spine_data    (spine_data),
    .spine_offset  (spine_offset),
    .spine_count   (spine_count),
    .spine_valid   (spine_valid),
    .spine_mode    (spine_mode),
    .spine_row     (spine_row),
    .spine_first   (spine_first),
    .spine_last    (spine_last),
    .up_data       (),
    .up_count      (),
    .up_hold       (),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .ctl_start     (ctl_start),
    .ctl_mode      (ctl_mode),
    .ctl_sew       (ctl_sew),
    .ctl_first     (ctl_first),
    .ctl_advance   (ctl_advance),
    .ctl_hold      (ctl_hold),
    .tile_id       (tile_id)
  );

  // --------------------------------------------------------------------------
  // Spine row as the top builds it
  // --------------------------------------------------------------------------
  logic [6:0] start;
  logic [7:0] total;
  logic [7:0] finish;
  logic       offsets_agree;
  logic       counts_fit;

  assign start = spine_offset[6:0];

  always_comb begin
    total         = '0;
    offsets_agree = 1'b1;
    counts_fit    = 1'b1;
    for (int i = 0; i < 8; i++) begin
      offsets_agree = offsets_agree && spine_offset[7*i +: 7] == 7'(start + total);
      counts_fit    = counts_fit && spine_count[5*i +: 5] <= 5'd16;
      total         = total + 8'(spine_count[5*i +: 5]);
    end
  end

  assign finish = {1'b0, start} + total;

  // Last row taken from the spine since the tile's reset
  logic       taken;
  logic       known = 1'b0;
  logic       known_compress;
  logic [3:0] known_row;
  logic [7:0] known_finish;

  assign taken = dut.u_network.stage6_load;

  always_ff @(posedge clk) begin
    if (!dut.local_rst_n)
      known <= 1'b0;
    else if (taken) begin
      known          <= 1'b1;
      known_compress <= spine_mode == MODE_COMPRESS;
      known_row      <= spine_row;
      known_finish   <= finish;
    end
  end

  // --------------------------------------------------------------------------
  // Spine rules of the specification (sections 2.2 and 2.5)
  // --------------------------------------------------------------------------
  // Offsets follow the counts, a compress group starts at byte 0 of row 0,
  // and each later row of it starts where the row before it ended.
  logic       first_rule;
  logic       next_rule;
  logic [2:0] first_id;
  logic       id_seen = 1'b0;

  assign first_rule = !(spine_mode == MODE_COMPRESS && spine_first) ||
                      (start == '0 && spine_row == '0);
  assign next_rule  = !(spine_mode == MODE_COMPRESS && !spine_first) ||
                      (known && known_compress && start == known_finish[6:0] &&
                       spine_row == known_row + 4'(known_finish[7]));

  always_ff @(posedge clk) begin
    id_seen  <= 1'b1;
    first_id <= tile_id;
  end

  assign allowed = counts_fit && (!id_seen || tile_id == first_id) &&
                   (!taken || (offsets_agree && first_rule && next_rule));

  // --------------------------------------------------------------------------
  // Mutated carry_take_next beside the original one
  // --------------------------------------------------------------------------
  assign bad = !dut.u_write.hold &&
               dut.u_write.carry_take_next != (dut.u_write.stage8_valid && dut.u_write.next_any);

endmodule

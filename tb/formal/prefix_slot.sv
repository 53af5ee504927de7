// ============================================================================
// prefix_slot.sv: top mutant 26 never reaches a covered spine byte
// ============================================================================

module prefix_slot (
`include "formal_unit.svh"

  // --------------------------------------------------------------------------
  // Mutated compare beside the original one
  // --------------------------------------------------------------------------
  // The mutant forces bit 1 of byte 14's prefix in its compare with slot 11,
  // so byte 14 also lands in slot 11 when its prefix is 9.
  logic [3:0] prefix;
  logic       activated;

  assign prefix    = dut.u_tile_5.u_pack.stage3_prefix[14];
  assign activated = dut.u_tile_5.u_pack.stage3_mask[14] &&
                     ({prefix[3:2], 1'b1, prefix[0]} == 4'd11) != (prefix == 4'd11);

  // --------------------------------------------------------------------------
  // Registers that may hold the changed byte
  // --------------------------------------------------------------------------
  // The byte is tile 5's up_data byte 11, row byte 91, which only the
  // source register and the spine register of the top read.
  logic up_differs     = 1'b0;
  logic source_differs = 1'b0;
  logic spine_differs  = 1'b0;

  always_ff @(posedge core_clk) begin
    if (dut.u_tile_5.u_pack.compress_load || dut.u_tile_5.u_pack.source_load)
      up_differs <= dut.u_tile_5.u_pack.compress_load && activated;
    if (dut.u_spine.ctl_advance[0] && !dut.u_spine.hold)
      source_differs <= up_differs;
    if (dut.u_spine.spine_load)
      spine_differs <= dut.u_spine.older[91] ? source_differs : up_differs;
  end

  // --------------------------------------------------------------------------
  // Spine chunk 5 byte 11 taken by a tile's merge
  // --------------------------------------------------------------------------
  logic [7:0] taken;

  assign taken[0] = dut.u_tile_0.u_network.stage6_load && dut.u_tile_0.u_network.chunk_cover[5][4'd11 + dut.u_tile_0.u_network.g_chunk[5].rotate];
  assign taken[1] = dut.u_tile_1.u_network.stage6_load && dut.u_tile_1.u_network.chunk_cover[5][4'd11 + dut.u_tile_1.u_network.g_chunk[5].rotate];
  assign taken[2] = dut.u_tile_2.u_network.stage6_load && dut.u_tile_2.u_network.chunk_cover[5][4'd11 + dut.u_tile_2.u_network.g_chunk[5].rotate];
  assign taken[3] = dut.u_tile_3.u_network.stage6_load && dut.u_tile_3.u_network.chunk_cover[5][4'd11 + dut.u_tile_3.u_network.g_chunk[5].rotate];
  assign taken[4] = dut.u_tile_4.u_network.stage6_load && dut.u_tile_4.u_network.chunk_cover[5][4'd11 + dut.u_tile_4.u_network.g_chunk[5].rotate];
  assign taken[5] = dut.u_tile_5.u_network.stage6_load && dut.u_tile_5.u_network.chunk_cover[5][4'd11 + dut.u_tile_5.u_network.g_chunk[5].rotate];
  assign taken[6] = dut.u_tile_6.u_network.stage6_load && dut.u_tile_6.u_network.chunk_cover[5][4'd11 + dut.u_tile_6.u_network.g_chunk[5].rotate];
  assign taken[7] = dut.u_tile_7.u_network.stage6_load && dut.u_tile_7.u_network.chunk_cover[5][4'd11 + dut.u_tile_7.u_network.g_chunk[5].rotate];

  assign bad = spine_differs && taken != '0;

endmodule

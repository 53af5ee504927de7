// ============================================================================
// vce_tile_prefix.sv: active byte counts ahead of each byte
// ============================================================================

module vce_tile_prefix
  import vce_pkg::*;
(
  input  logic [LANE_BYTES-1:0]      byte_mask,
  output logic [LANE_BYTES-1:0][3:0] prefix,
  output logic [4:0]                 total
);

  logic [7:0][1:0] pair_count;
  logic [3:0][2:0] quad_count;
  logic [1:0][3:0] octet_count;

  // --------------------------------------------------------------------------
  // Aligned block counts
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 8; p++) begin : g_pair
    assign pair_count[p] = {1'b0, byte_mask[2*p]} + {1'b0, byte_mask[2*p+1]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_count[q] = {1'b0, pair_count[2*q]} + {1'b0, pair_count[2*q+1]};
  end

  for (genvar r = 0; r < 2; r++) begin : g_octet
    assign octet_count[r] = {1'b0, quad_count[2*r]} + {1'b0, quad_count[2*r+1]};
  end

  assign total = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};

  // --------------------------------------------------------------------------
  // Prefix of every byte
  // --------------------------------------------------------------------------
  // Byte b adds the aligned blocks that end below it, one per set bit of b,
  // which keeps the sum four terms deep instead of a chain of sixteen.
  for (genvar b = 0; b < LANE_BYTES; b++) begin : g_prefix
    logic [3:0] octet_part;
    logic [3:0] quad_part;
    logic [3:0] pair_part;
    logic [3:0] byte_part;

    if ((b & 8) != 0) begin : g_octet_part
      assign octet_part = octet_count[0];
    end else begin : g_no_octet_part
      assign octet_part = 4'd0;
    end

    if ((b & 4) != 0) begin : g_quad_part
      assign quad_part = {1'b0, quad_count[(b/8)*2]};
    end else begin : g_no_quad_part
      assign quad_part = 4'd0;
    end

    if ((b & 2) != 0) begin : g_pair_part
      assign pair_part = {2'b00, pair_count[(b/4)*2]};
    end else begin : g_no_pair_part
      assign pair_part = 4'd0;
    end

    if ((b & 1) != 0) begin : g_byte_part
      assign byte_part = {3'b000, byte_mask[b-1]};
    end else begin : g_no_byte_part
      assign byte_part = 4'd0;
    end

    assign prefix[b] = (octet_part + quad_part) + (pair_part + byte_part);
  end

endmodule

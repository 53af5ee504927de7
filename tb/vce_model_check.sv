// ============================================================================
// vce_model_check.sv: hand-worked cases for the reference model
// ============================================================================

module vce_model_check;
  import vce_model::*;

  int failures;
  int cases;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic vce_uop numbered_uop(int sew, int rows);
    vce_uop uop;
    uop      = new();
    uop.sew  = 2'(sew);
    uop.rows = rows;
    for (int r = 0; r < MODEL_ROWS; r++)
      for (int b = 0; b < MODEL_ROW_BYTES; b++)
        uop.source[r][b] = 8'((r * 37 + b) & 8'hFF);
    return uop;
  endfunction

  function automatic void expect_lane(string name, vce_uop uop, int lane, int row,
                                      logic [15:0] be, logic [7:0] data [$]);
    int next;
    if (uop.expect_be[lane][row] !== be) begin
      $display("model check %s: lane %0d row %0d enables %h, expected %h",
               name, lane, row, uop.expect_be[lane][row], be);
      failures++;
    end
    next = 0;
    for (int i = 0; i < MODEL_LANE_BYTES; i++) begin
      if (be[i]) begin
        if (uop.expect_data[lane][row][i] !== data[next]) begin
          $display("model check %s: lane %0d row %0d byte %0d is %h, expected %h",
                   name, lane, row, i, uop.expect_data[lane][row][i], data[next]);
          failures++;
        end
        next++;
      end
    end
  endfunction

  function automatic int enabled_rows(vce_uop uop);
    int count;
    count = 0;
    for (int t = 0; t < MODEL_LANES; t++)
      for (int r = 0; r < MODEL_ROWS; r++)
        if (uop.expect_be[t][r] != 16'h0000)
          count++;
    return count;
  endfunction

  function automatic void expect_count(string name, int seen, int wanted);
    if (seen != wanted) begin
      $display("model check %s: %0d, expected %0d", name, seen, wanted);
      failures++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    vce_uop      uop;
    logic [7:0]  bytes [$];

    failures = 0;
    cases    = 0;

    // Compress SEW 8, three active bytes in two lanes
    uop = numbered_uop(0, 1);
    uop.mask[0][0] = 16'h0005;
    uop.mask[0][1] = 16'h8000;
    uop.predict(COMPRESS);
    bytes = '{uop.source[0][0], uop.source[0][2], uop.source[0][31]};
    expect_lane("compress sew8 sparse", uop, 0, 0, 16'h0007, bytes);
    expect_count("compress sew8 sparse rows", enabled_rows(uop), 1);
    expect_count("compress sew8 sparse count", uop.active_bytes, 3);
    expect_count("compress sew8 sparse final row", uop.final_empty_row(), 0);
    cases++;

    // Compress SEW 16, mask bits above element 7 ignored
    uop = numbered_uop(1, 1);
    uop.mask[0][7] = 16'hAA01;
    uop.predict(COMPRESS);
    bytes = '{uop.source[0][112], uop.source[0][113]};
    expect_lane("compress sew16 ignored bits", uop, 0, 0, 16'h0003, bytes);
    expect_count("compress sew16 ignored bits count", uop.active_bytes, 2);
    cases++;

    // Compress SEW 32, two full rows copy through
    uop = numbered_uop(2, 2);
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < MODEL_LANES; t++)
        uop.mask[r][t] = 16'hFFF0 | 16'h000F;
    uop.predict(COMPRESS);
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < MODEL_LANES; t++) begin
        bytes = {};
        for (int i = 0; i < MODEL_LANE_BYTES; i++)
          bytes.push_back(uop.source[r][16 * t + i]);
        expect_lane("compress sew32 full", uop, t, r, 16'hFFFF, bytes);
      end
    expect_count("compress sew32 full final row", uop.final_empty_row(), 1);
    cases++;

    // Compress SEW 64, element 1 of lane 3 covers bytes 8 to 15
    uop = numbered_uop(3, 1);
    uop.mask[0][3] = 16'h0002;
    uop.predict(COMPRESS);
    bytes = {};
    for (int i = 8; i < 16; i++)
      bytes.push_back(uop.source[0][48 + i]);
    expect_lane("compress sew64 one element", uop, 0, 0, 16'h00FF, bytes);
    cases++;

    // Compress wrap: a full row, then one byte lands in row 1 byte 0
    uop = numbered_uop(0, 2);
    for (int t = 0; t < MODEL_LANES; t++)
      uop.mask[0][t] = 16'hFFFF;
    uop.mask[1][2] = 16'h0001;
    uop.predict(COMPRESS);
    bytes = '{uop.source[1][32]};
    expect_lane("compress wrap", uop, 0, 1, 16'h0001, bytes);
    expect_count("compress wrap before last", uop.bytes_before_last, 128);
    expect_count("compress wrap final row", uop.final_empty_row(), 1);
    expect_count("compress wrap last dest row", uop.last_dest_row(), 1);
    expect_count("compress wrap read row", int'(uop.expect_read_row[0][1][0]), 1);
    cases++;

    // Compress with no active byte
    uop = numbered_uop(0, 3);
    uop.predict(COMPRESS);
    expect_count("compress empty rows", enabled_rows(uop), 0);
    expect_count("compress empty count", uop.active_bytes, 0);
    cases++;

    // Expand SEW 8, four active bytes over two rows
    uop = numbered_uop(0, 2);
    uop.mask[0][0] = 16'h0003;
    uop.mask[0][5] = 16'h8000;
    uop.mask[1][7] = 16'h8000;
    uop.predict(EXPAND);
    bytes = '{uop.source[0][0], uop.source[0][1]};
    expect_lane("expand sew8 lane 0", uop, 0, 0, 16'h0003, bytes);
    bytes = '{uop.source[0][2]};
    expect_lane("expand sew8 lane 5", uop, 5, 0, 16'h8000, bytes);
    bytes = '{uop.source[0][3]};
    expect_lane("expand sew8 lane 7", uop, 7, 1, 16'h8000, bytes);
    expect_count("expand sew8 rows", enabled_rows(uop), 3);
    expect_count("expand sew8 read row", int'(uop.expect_read_row[7][1][15]), 1);
    cases++;

    // Expand SEW 16, second row reads across a source row boundary
    uop = numbered_uop(1, 2);
    for (int t = 0; t < MODEL_LANES; t++)
      uop.mask[0][t] = 16'h00FF;
    uop.mask[1][4] = 16'h0081;
    uop.predict(EXPAND);
    bytes = '{uop.source[1][0], uop.source[1][1], uop.source[1][2], uop.source[1][3]};
    expect_lane("expand sew16 second row", uop, 4, 1, 16'hC003, bytes);
    cases++;

    // Expand SEW 64, one full row copies through
    uop = numbered_uop(3, 1);
    for (int t = 0; t < MODEL_LANES; t++)
      uop.mask[0][t] = 16'h0003;
    uop.predict(EXPAND);
    for (int t = 0; t < MODEL_LANES; t++) begin
      bytes = {};
      for (int i = 0; i < MODEL_LANE_BYTES; i++)
        bytes.push_back(uop.source[0][16 * t + i]);
      expect_lane("expand sew64 full", uop, t, 0, 16'hFFFF, bytes);
    end
    cases++;

    // Expand: rows 0 to 2 full, row 3 empty, row 4 takes packed row 3
    uop = numbered_uop(0, 5);
    for (int r = 0; r < 5; r++)
      for (int t = 0; t < MODEL_LANES; t++)
        uop.mask[r][t] = (r == 3) ? 16'h0000 : 16'hFFFF;
    uop.predict(EXPAND);
    bytes = {};
    for (int i = 0; i < MODEL_LANE_BYTES; i++)
      bytes.push_back(uop.source[3][16 + i]);
    expect_lane("expand empty row", uop, 1, 4, 16'hFFFF, bytes);
    expect_count("expand empty row rows", enabled_rows(uop), 32);
    cases++;

    // --------------------------------------------------------------------------
    // Result
    // --------------------------------------------------------------------------
    if (failures == 0)
      $display("MODEL PASS %0d cases", cases);
    else
      $display("MODEL FAIL %0d mismatches", failures);
    $finish;
  end

endmodule

// ============================================================================
// vce_model.sv: reference model of compress and expand
// ============================================================================

package vce_model;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int MODEL_LANES      = 8;
  localparam int MODEL_LANE_BYTES = 16;
  localparam int MODEL_ROW_BYTES  = 128;
  localparam int MODEL_ROWS       = 16;

  localparam bit COMPRESS = 1'b0;
  localparam bit EXPAND   = 1'b1;

  // --------------------------------------------------------------------------
  // One micro-op: its stimulus and the writes it owes
  // --------------------------------------------------------------------------
  class vce_uop;

    int          id;
    string       label;
    bit          mode;
    logic [1:0]  sew;
    int          rows;

    // Source rows (data stream) and mask beats, row by row
    logic [7:0]  source [MODEL_ROWS][MODEL_ROW_BYTES];
    logic [15:0] mask   [MODEL_ROWS][MODEL_LANES];

    // Expected writes, lane by lane and row by row
    logic [15:0] expect_be       [MODEL_LANES][MODEL_ROWS];
    logic [7:0]  expect_data     [MODEL_LANES][MODEL_ROWS][MODEL_LANE_BYTES];
    logic [3:0]  expect_read_row [MODEL_LANES][MODEL_ROWS][MODEL_LANE_BYTES];

    int          active_bytes;
    int          bytes_before_last;

    function new();
      id    = 0;
      label = "";
      mode  = COMPRESS;
      sew   = 2'd0;
      rows  = 1;
      for (int r = 0; r < MODEL_ROWS; r++) begin
        for (int b = 0; b < MODEL_ROW_BYTES; b++)
          source[r][b] = 8'h00;
        for (int t = 0; t < MODEL_LANES; t++)
          mask[r][t] = 16'h0000;
      end
    endfunction

    // Elements per lane
    function int lane_elements();
      return MODEL_LANE_BYTES >> sew;
    endfunction

    // A byte of a row is active when its element's mask bit is set
    function bit byte_active(int row, int row_byte);
      int lane;
      int slice_byte;
      lane       = row_byte / MODEL_LANE_BYTES;
      slice_byte = row_byte % MODEL_LANE_BYTES;
      return mask[row][lane][slice_byte >> sew];
    endfunction

    function void set_element(int row, int lane, int element, bit value);
      mask[row][lane][element] = value;
    endfunction

    // Writes owed by the micro-op in the given mode
    function void predict(bit run_mode);
      int packed_index;
      int dest_row;
      int dest_byte;
      int lane;
      int slice_byte;

      mode = run_mode;
      for (int t = 0; t < MODEL_LANES; t++) begin
        for (int r = 0; r < MODEL_ROWS; r++) begin
          expect_be[t][r] = 16'h0000;
          for (int i = 0; i < MODEL_LANE_BYTES; i++) begin
            expect_data[t][r][i]     = 8'h00;
            expect_read_row[t][r][i] = 4'd0;
          end
        end
      end

      packed_index      = 0;
      bytes_before_last = 0;
      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < MODEL_ROW_BYTES; b++) begin
          if (byte_active(r, b)) begin

            // Compress: k-th active byte to destination byte k
            if (mode == COMPRESS) begin
              dest_row   = packed_index / MODEL_ROW_BYTES;
              dest_byte  = packed_index % MODEL_ROW_BYTES;
              lane       = dest_byte / MODEL_LANE_BYTES;
              slice_byte = dest_byte % MODEL_LANE_BYTES;
              expect_data[lane][dest_row][slice_byte] = source[r][b];
            end

            // Expand: k-th active byte from packed source byte k
            else begin
              dest_row   = r;
              lane       = b / MODEL_LANE_BYTES;
              slice_byte = b % MODEL_LANE_BYTES;
              expect_data[lane][dest_row][slice_byte] =
                source[packed_index / MODEL_ROW_BYTES][packed_index % MODEL_ROW_BYTES];
            end

            expect_be[lane][dest_row][slice_byte]       = 1'b1;
            expect_read_row[lane][dest_row][slice_byte] = 4'(r);
            packed_index++;
            if (r < rows - 1)
              bytes_before_last++;
          end
        end
      end
      active_bytes = packed_index;
    endfunction

    // A compress write without enables names the current row of the last row
    function int final_empty_row();
      return bytes_before_last / MODEL_ROW_BYTES;
    endfunction

    // Last destination row of the micro-op in any lane
    function int last_dest_row();
      if (mode == EXPAND)
        return rows - 1;
      if (active_bytes == 0)
        return 0;
      return (active_bytes - 1) / MODEL_ROW_BYTES;
    endfunction

  endclass

endpackage

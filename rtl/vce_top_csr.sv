// ============================================================================
// vce_top_csr.sv: AXI4-Lite register slave and CTRL
// ============================================================================

module vce_top_csr
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ctrl_mode,
  output logic        write_ops,
  output logic        write_rows,
  output logic        write_holds,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,

  input  logic [31:0] ops_count,
  input  logic [31:0] rows_count,
  input  logic [31:0] holds_count,
  input  logic        counters_ready,
  input  logic        status_busy,
  input  logic        status_hold
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] OFFSET_CTRL   = 8'h00;
  localparam logic [7:0] OFFSET_STATUS = 8'h04;
  localparam logic [7:0] OFFSET_OPS    = 8'h08;
  localparam logic [7:0] OFFSET_ROWS   = 8'h0C;
  localparam logic [7:0] OFFSET_HOLDS  = 8'h10;

  function automatic logic is_mapped(input logic [7:0] offset);
    return offset[1:0] == 2'b00 && offset <= OFFSET_HOLDS;
  endfunction

  function automatic logic is_counter(input logic [7:0] offset);
    return offset == OFFSET_OPS || offset == OFFSET_ROWS || offset == OFFSET_HOLDS;
  endfunction

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------
  logic        address_held;
  logic [7:0]  held_address;
  logic        data_held;
  logic        address_take;
  logic        data_take;
  logic        write_fire;
  logic [7:0]  write_address;
  logic        write_mode_bit;
  logic        write_low_byte;
  logic        write_mapped;
  logic        write_refused;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_pending_next;
  logic        write_error;
  logic        data_clk;

  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take    = s_axil_wvalid & s_axil_wready;

  // The write completes at the edge that holds both address and data
  assign write_fire     = (address_held | address_take) & (data_held | data_take);
  assign write_address  = address_held ? held_address : s_axil_awaddr;
  assign write_mode_bit = data_held ? write_data[0] : s_axil_wdata[0];
  assign write_low_byte = data_held ? write_strobe[0] : s_axil_wstrb[0];
  assign write_mapped   = is_mapped(write_address);

  // A counter request is refused while any core reset register holds the
  // reset, so that no counter load meets the core reset.
  assign write_refused = ~write_mapped | (write_address == OFFSET_STATUS) |
                         (is_counter(write_address) & ~counters_ready);

  assign address_held_next  = (address_held | address_take) & ~write_fire;
  assign data_held_next     = (data_held | data_take) & ~write_fire;
  assign write_pending_next = write_fire | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      address_held   <= address_held_next;
      data_held      <= data_held_next;
      s_axil_awready <= ~address_held_next & ~write_pending_next;
      s_axil_wready  <= ~data_held_next & ~write_pending_next;
      s_axil_bvalid  <= write_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_error <= 1'b0;
    else if (write_fire)
      write_error <= write_refused;
  end

  assign s_axil_bresp = {write_error, 1'b0};

  always_ff @(posedge clk) begin
    if (address_take)
      held_address <= s_axil_awaddr;
  end

  // Write data stays in place through the counter load that follows
  vce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data   <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // --------------------------------------------------------------------------
  // CTRL and counter write strobes
  // --------------------------------------------------------------------------
  logic write_ctrl;

  assign write_ctrl = write_fire & (write_address == OFFSET_CTRL) & write_low_byte;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl_mode <= MODE_COMPRESS;
    else if (write_ctrl)
      ctrl_mode <= write_mode_bit;
  end

  // Each strobe is high for one csr_clk cycle, so the counter loads at both
  // core_clk edges of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ops   <= 1'b0;
      write_rows  <= 1'b0;
      write_holds <= 1'b0;
    end else begin
      write_ops   <= write_fire & counters_ready & (write_address == OFFSET_OPS);
      write_rows  <= write_fire & counters_ready & (write_address == OFFSET_ROWS);
      write_holds <= write_fire & counters_ready & (write_address == OFFSET_HOLDS);
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        read_take;
  logic        read_mapped;
  logic        read_refused;
  logic [31:0] read_value;
  logic        read_pending_next;
  logic        read_error;
  logic        read_clk;
  logic        status_error;

  assign read_take         = s_axil_arvalid & s_axil_arready;
  assign read_mapped       = is_mapped(s_axil_araddr);
  assign read_refused      = ~read_mapped | (is_counter(s_axil_araddr) & ~counters_ready);
  assign read_pending_next = read_take | (s_axil_rvalid & ~s_axil_rready);

  always_comb begin
    case (s_axil_araddr)
      OFFSET_CTRL:   read_value = {31'd0, ctrl_mode};
      OFFSET_STATUS: read_value = {29'd0, status_error, status_hold, status_busy};
      OFFSET_OPS:    read_value = counters_ready ? ops_count : '0;
      OFFSET_ROWS:   read_value = counters_ready ? rows_count : '0;
      OFFSET_HOLDS:  read_value = counters_ready ? holds_count : '0;
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~read_pending_next;
      s_axil_rvalid  <= read_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_error <= 1'b0;
    else if (read_take)
      read_error <= read_refused;
  end

  assign s_axil_rresp = {read_error, 1'b0};

  // --------------------------------------------------------------------------
  // STATUS.ERR
  // --------------------------------------------------------------------------
  logic error_set;
  logic error_clear;

  // A new error at the edge of a STATUS read stays set, since that read
  // returns the flag from before the edge.
  assign error_set   = (write_fire & write_refused) | (read_take & read_refused);
  assign error_clear = read_take & (s_axil_araddr == OFFSET_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_error <= 1'b0;
    else
      status_error <= error_set | (status_error & ~error_clear);
  end

  // Registers are sampled at the edge that takes the read address
  vce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_take),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule

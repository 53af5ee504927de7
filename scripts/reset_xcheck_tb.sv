// ============================================================================
// reset_xcheck_tb.sv: control outputs known from each reset on
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS  = 0.5;
  localparam int  RESET_CYCLES  = 24;
  localparam int  RUN_CYCLES    = 40;

  // Reset timing of the interface document, section 4.2, in edges of each
  // domain's own clock
  localparam int  CORE_REFUSAL  = 5;
  localparam int  CSR_REFUSAL   = 4;
  localparam int  CORE_ACCEPT   = 5;
  localparam int  CSR_ACCEPT    = 4;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic          core_clk;
  logic          csr_clk;
  logic          core_rst_n;
  logic          csr_rst_n;
  logic [1023:0] rd_data;
  logic [7:0]    rd_data_valid;
  wire  [7:0]    rd_data_ready;
  logic [127:0]  rd_mask;
  logic [7:0]    rd_mask_valid;
  wire  [7:0]    rd_mask_ready;
  wire  [1023:0] wr_data;
  wire  [127:0]  wr_be;
  wire  [31:0]   wr_row;
  wire  [7:0]    wr_last;
  wire  [7:0]    wr_valid;
  logic [7:0]    wr_ready;
  logic          uop_valid;
  wire           uop_ready;
  logic [63:0]   uop_data;
  wire           uop_done;
  logic [7:0]    s_axil_awaddr;
  logic          s_axil_awvalid;
  wire           s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  wire           s_axil_wready;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_bvalid;
  logic          s_axil_bready;
  logic [7:0]    s_axil_araddr;
  logic          s_axil_arvalid;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;
  logic          s_axil_rready;
  logic [35:0]   scan_in;
  wire  [35:0]   scan_out;

  vce_top u_dut (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .test_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .rd_data_ready  (rd_data_ready),
    .rd_mask        (rd_mask),
    .rd_mask_valid  (rd_mask_valid),
    .rd_mask_ready  (rd_mask_ready),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .wr_row         (wr_row),
    .wr_last        (wr_last),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .uop_valid      (uop_valid),
    .uop_ready      (uop_ready),
    .uop_data       (uop_data),
    .uop_done       (uop_done),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // csr_clk rises with every second rising edge of core_clk.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    csr_clk = 1'b0;
    #(CORE_HALF_NS);
    forever begin
      csr_clk = ~csr_clk;
      #(2 * CORE_HALF_NS);
    end
  end

  int core_edges;
  int csr_edges;

  initial begin
    core_edges = 0;
    csr_edges  = 0;
  end

  always @(posedge core_clk)
    core_edges++;

  always @(posedge csr_clk)
    csr_edges++;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // A domain's inputs are unknown until it leaves reset, and then idle with
  // unknown data.
  task automatic core_inputs(bit idle);
    rd_data       = 'x;
    rd_mask       = 'x;
    uop_data      = 'x;
    rd_data_valid = idle ? '0 : 'x;
    rd_mask_valid = idle ? '0 : 'x;
    wr_ready      = idle ? '1 : 'x;
    uop_valid     = idle ? 1'b0 : 1'bx;
  endtask

  task automatic csr_inputs(bit idle);
    s_axil_awaddr  = 'x;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_araddr  = 'x;
    s_axil_awvalid = idle ? 1'b0 : 1'bx;
    s_axil_wvalid  = idle ? 1'b0 : 1'bx;
    s_axil_arvalid = idle ? 1'b0 : 1'bx;
    s_axil_bready  = idle ? 1'b1 : 1'bx;
    s_axil_rready  = idle ? 1'b1 : 1'bx;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Each control output is checked at every falling edge of core_clk, for
  // being known from its domain's refusal edge on, and for its refusal value
  // until the domain may accept again.
  localparam int OUTPUTS = 13;

  string names    [OUTPUTS] = '{"rd_data_ready", "rd_mask_ready", "wr_valid", "wr_be", "uop_ready",
                                "uop_done", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"};
  bit    core_side[OUTPUTS] = '{1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0};

  int checked  [OUTPUTS];
  int unknown  [OUTPUTS];
  int wrong    [OUTPUTS];
  int first_bad[OUTPUTS];

  function automatic logic [127:0] output_value(int index);
    case (index)
      0:  return 128'(rd_data_ready);
      1:  return 128'(rd_mask_ready);
      2:  return 128'(wr_valid);
      3:  return wr_be;
      4:  return 128'(uop_ready);
      5:  return 128'(uop_done);
      6:  return 128'(s_axil_awready);
      7:  return 128'(s_axil_wready);
      8:  return 128'(s_axil_bvalid);
      9:  return 128'(s_axil_bresp);
      10: return 128'(s_axil_arready);
      11: return 128'(s_axil_rvalid);
      default: return 128'(s_axil_rresp);
    endcase
  endfunction

  // Refusal values: readies and valids low, wr_be zero, no uop_done. The
  // response codes have no refusal value and are held only to be known.
  function automatic bit refuses(int index, logic [127:0] value);
    if (index == 9 || index == 12)
      return 1'b1;
    return value == '0;
  endfunction

  task automatic check_outputs(bit check_core, bit core_refusing, bit check_csr, bit csr_refusing);
    logic [127:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (core_side[index] ? !check_core : !check_csr)
        continue;
      value = output_value(index);
      checked[index]++;
      if ($isunknown(value)) begin
        unknown[index]++;
        if (first_bad[index] < 0)
          first_bad[index] = core_edges;
      end else if ((core_side[index] ? core_refusing : csr_refusing) && !refuses(index, value)) begin
        wrong[index]++;
        if (first_bad[index] < 0)
          first_bad[index] = core_edges;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Every input starts unknown, the reset inputs too. Each domain's reset
  // input then goes low for RESET_CYCLES and high for good, in the order
  // that +reset names.
  localparam int GAP_CYCLES = 16;

  initial begin : sequence_run
    string order;
    int    core_start;
    int    csr_start;
    int    core_assert;
    int    csr_assert;
    int    core_release;
    int    csr_release;
    int    last_cycle;
    int    failures;
    bit    core_checked;
    bit    csr_checked;
    bit    core_refusing;
    bit    csr_refusing;

    if (!$value$plusargs("reset=%s", order))
      $fatal(1, "reset xcheck: no +reset=both|core_first|csr_first");
    case (order)
      "both":       begin core_start = 1;                             csr_start = 1; end
      "core_first": begin core_start = 1;                             csr_start = 1 + RESET_CYCLES + GAP_CYCLES; end
      "csr_first":  begin core_start = 1 + RESET_CYCLES + GAP_CYCLES; csr_start = 1; end
      default:      $fatal(1, "reset xcheck: unknown order %s", order);
    endcase
    last_cycle = (core_start > csr_start ? core_start : csr_start) + RESET_CYCLES + RUN_CYCLES;

    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index]   = 0;
      unknown[index]   = 0;
      wrong[index]     = 0;
      first_bad[index] = -1;
    end

    core_rst_n   = 1'bx;
    csr_rst_n    = 1'bx;
    scan_in      = 'x;
    core_inputs(1'b0);
    csr_inputs(1'b0);
    core_assert  = -1;
    csr_assert   = -1;
    core_release = -1;
    csr_release  = -1;

    for (int cycle = 1; cycle <= last_cycle; cycle++) begin
      @(negedge core_clk);

      if (cycle == core_start) begin
        core_rst_n  = 1'b0;
        core_assert = core_edges;
      end
      if (cycle == csr_start) begin
        csr_rst_n  = 1'b0;
        csr_assert = csr_edges;
      end
      if (cycle == core_start + RESET_CYCLES) begin
        core_rst_n   = 1'b1;
        core_release = core_edges;
        core_inputs(1'b1);
      end
      if (cycle == csr_start + RESET_CYCLES) begin
        csr_rst_n   = 1'b1;
        csr_release = csr_edges;
        csr_inputs(1'b1);
      end

      core_checked  = core_assert >= 0 && core_edges - core_assert >= CORE_REFUSAL;
      csr_checked   = csr_assert >= 0 && csr_edges - csr_assert >= CSR_REFUSAL;
      core_refusing = core_release < 0 || core_edges - core_release < CORE_ACCEPT;
      csr_refusing  = csr_release < 0 || csr_edges - csr_release < CSR_ACCEPT;
      check_outputs(core_checked, core_refusing, csr_checked, csr_refusing);
    end

    // Report
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0)
        failures++;
      else if (unknown[index] != 0 || wrong[index] != 0)
        failures++;
      $display("%-15s  checked %3d  unknown %3d  not refusing %3d  first fault after core edge %3d  %s",
               names[index], checked[index], unknown[index], wrong[index], first_bad[index],
               (checked[index] != 0 && unknown[index] == 0 && wrong[index] == 0) ? "pass" : "FAIL");
    end
    $display("reset xcheck: reset %s, %0d of %0d outputs failed", order, failures, OUTPUTS);
    if (failures != 0)
      $error("reset xcheck: %0d control outputs unknown or not refusing after the %s resets", failures, order);
    $finish;
  end

endmodule

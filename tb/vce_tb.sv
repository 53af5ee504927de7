// ============================================================================
// vce_tb.sv: self-checking testbench of the compress/expand unit
// ============================================================================

`timescale 1ns / 1ps

module vce_tb;
  import vce_pkg::*;
  import vce_model::*;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int MAX_OPS      = 512;
  localparam int MAX_ROWS     = 4096;
  localparam int MAX_CYCLES   = 12000;
  localparam int MAX_AXI      = 400;
  localparam int LATENCY      = 10;
  localparam int GROUP_LIMIT  = 27;
  localparam int HOLD_REACH   = STAGE_DEPTH;
  localparam int STALL_GROUPS = 40;
  localparam int IDLE_LIMIT   = 300;
  localparam int REPORT_LIMIT = 40;
  localparam int NEVER        = 1 << 30;

  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_OPS    = 8'h08;
  localparam logic [7:0] REG_ROWS   = 8'h0C;
  localparam logic [7:0] REG_HOLDS  = 8'h10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int DATA_STREAM = 0;
  localparam int MASK_STREAM = 1;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic          core_clk;
  logic          csr_clk;
  logic          test_clk;
  logic          core_rst_n;
  logic          csr_rst_n;
  logic [1023:0] rd_data;
  logic [7:0]    rd_data_valid;
  logic [7:0]    rd_data_ready;
  logic [127:0]  rd_mask;
  logic [7:0]    rd_mask_valid;
  logic [7:0]    rd_mask_ready;
  logic [1023:0] wr_data;
  logic [127:0]  wr_be;
  logic [31:0]   wr_row;
  logic [7:0]    wr_last;
  logic [7:0]    wr_valid;
  logic [7:0]    wr_ready;
  logic          uop_valid;
  logic          uop_ready;
  logic [63:0]   uop_data;
  logic          uop_done;
  logic [7:0]    s_axil_awaddr;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [7:0]    s_axil_araddr;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic          test_mode;
  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  vce_top dut (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .test_clk       (test_clk),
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  real    period_ns;
  string  test_name;
  int     seed;
  bit     verbose;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // csr_clk toggles at every core_clk rising edge, so it rises with every
  // second one and the two stay in phase.
  initial begin
    core_clk = 1'b0;
    csr_clk  = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      csr_clk  = ~csr_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // test_clk runs at 10 ns, offset from the core clock, in the register run
  // only, and stays low elsewhere
  initial begin
    test_clk = 1'b0;
    #1;
    if ($test$plusargs("test=axi")) begin
      #(0.37);
      forever #5.0 test_clk = ~test_clk;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Micro-op plan and its tracking
  // ==========================================================================
  vce_uop      plan [$];
  int          row_base         [MAX_OPS];
  int          op_case          [MAX_OPS];
  bit          op_mode_want     [MAX_OPS];
  bit          op_mode_any      [MAX_OPS];
  int          op_not_before    [MAX_OPS];
  int          op_accept        [MAX_OPS];
  int          op_done          [MAX_OPS];
  bit          op_abandoned     [MAX_OPS];
  int          op_errors        [MAX_OPS];
  bit          op_stall_last    [MAX_OPS];
  bit          op_stalled       [MAX_OPS];
  int          op_stall_back    [MAX_OPS];
  int          op_pause_row     [MAX_OPS];
  int          op_pause_len     [MAX_OPS];
  logic [7:0]  op_pause_lanes   [MAX_OPS];
  logic [1:0]  op_pause_streams [MAX_OPS];
  int          op_data_delay    [MAX_OPS];
  int          op_mask_delay    [MAX_OPS];
  bit          op_uop_first     [MAX_OPS];
  int          op_last_write    [MAX_OPS];

  int          lane_row         [MAX_OPS][LANES];
  int          lane_next_row    [MAX_OPS][LANES];
  int          lane_last        [MAX_OPS][LANES];
  logic [15:0] lane_got         [MAX_OPS][LANES][ROWS_MAX];
  int          lane_ops         [LANES][$];
  int          done_order       [$];

  int          row_op           [MAX_ROWS];
  int          row_index        [MAX_ROWS];
  int          row_beats        [MAX_ROWS];
  int          row_read         [MAX_ROWS];
  int          row_first        [MAX_ROWS];
  int          row_eff          [MAX_ROWS];
  int          row_early        [MAX_ROWS];
  int          data_taken       [LANES][MAX_ROWS];
  int          mask_taken       [LANES][MAX_ROWS];
  int          total_rows;
  int          chain_start;
  int          eff_upto;

  int          next_uop;
  int          ops_accepted;
  int          ops_completed;
  int          ops_settled;

  // Cases
  string       case_name        [$];
  int          case_open_ops    [$];
  int          case_errors      [$];
  bit          case_closed      [$];
  int          current_case;

  // ==========================================================================
  // Traffic policy
  // ==========================================================================
  bit          full_rate;
  bit          random_valid;
  int          valid_pct        [LANES][2];
  bit          random_ready;
  int          ready_pct        [LANES];
  int          stall_all_left;
  bit          lane_ready_plan  [LANES][$];
  int          drain_due        [LANES];
  int          stall_last_min;
  int          stall_last_max;
  bit          traffic_enabled;
  bit          uop_hold_off;

  // ==========================================================================
  // Cycle state
  // ==========================================================================
  int          cycle;
  bit          csr_edge_next;
  int          errors;
  int          reported;
  int          last_progress;

  bit          any_stall        [MAX_CYCLES];
  int          lane_stall_sum   [LANES][MAX_CYCLES];
  bit          hold_window      [MAX_CYCLES];
  int          hold_sum         [MAX_CYCLES];
  bit          done_pulse       [MAX_CYCLES];
  bit          all_offered      [MAX_CYCLES];

  // Sampled outputs
  logic [7:0]    s_rd_data_ready;
  logic [7:0]    s_rd_mask_ready;
  logic [1023:0] s_wr_data;
  logic [127:0]  s_wr_be;
  logic [31:0]   s_wr_row;
  logic [7:0]    s_wr_last;
  logic [7:0]    s_wr_valid;
  logic          s_uop_ready;
  logic          s_uop_done;
  logic          s_awready;
  logic          s_wready;
  logic [1:0]    s_bresp;
  logic          s_bvalid;
  logic          s_arready;
  logic [31:0]   s_rdata;
  logic [1:0]    s_rresp;
  logic          s_rvalid;
  logic [40:0]   csr_outputs_first;

  // Stream and write-port state
  int            data_next        [LANES];
  int            mask_next        [LANES];
  bit            data_offer       [LANES];
  bit            mask_offer       [LANES];
  bit            lane_stalled     [LANES];
  logic [148:0]  stalled_payload  [LANES];
  bit            uop_offer;
  int            uop_offer_cycle;

  // Measures
  int            max_latency;
  int            bytes_checked;
  int            writes_seen;
  int            beat_gaps;
  int            strict_from;
  int            first_accept_after_reset;
  int            last_done;

  // ==========================================================================
  // Resets
  // ==========================================================================
  int  core_reset_left;
  int  core_low;
  int  core_high;
  bit  core_released;
  int  core_lows  [$];
  int  core_highs [$];

  int  csr_reset_left;
  int  csr_low;
  int  csr_high;
  bit  csr_released;
  int  csr_lows   [$];
  int  csr_highs  [$];

  // ==========================================================================
  // Register port
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          start;
    int          aw_delay;
    int          w_delay;
    int          resp_delay;
    int          addr_edge;
    int          data_edge;
    int          write_edge;
    int          resp_edge;
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          dropped;
    bit          done;
    bit          want_core_reset;
    int          want_error;
    string       label;
  } axi_access_t;

  axi_access_t axi_log [MAX_AXI];
  int          axi_count;
  int          axi_wq [$];
  int          axi_rq [$];
  int          w_current;
  int          w_age;
  bit          aw_taken;
  bit          w_taken;
  int          b_wait [$];
  bit          b_seen;
  int          b_age;
  int          r_current;
  int          r_age;
  int          r_wait [$];
  bit          r_seen;
  int          r_age_resp;
  bit          axi_enabled;

  bit          ctrl_shadow;
  bit          ctrl_target;
  int          ctrl_pending;
  int          ctrl_edges  [$];
  bit          ctrl_values [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(int op, int lane, int row, string message);
    errors++;
    if (op >= 0) begin
      op_errors[op]++;
      if (op_case[op] >= 0)
        case_errors[op_case[op]]++;
    end
    if (reported < REPORT_LIMIT) begin
      if (op >= 0)
        $display("BENCH ERROR cycle %0d seed %0d lane %0d row %0d uop %0d (%s): %s",
                 cycle, seed, lane, row, op, plan[op].label, message);
      else
        $display("BENCH ERROR cycle %0d seed %0d lane %0d row %0d: %s",
                 cycle, seed, lane, row, message);
    end
    reported++;
  endfunction

  function automatic int open_case(string name);
    case_name.push_back(name);
    case_open_ops.push_back(0);
    case_errors.push_back(0);
    case_closed.push_back(1'b0);
    current_case = case_name.size() - 1;
    return current_case;
  endfunction

  function automatic void report_case(int index);
    if (case_errors[index] == 0)
      $display("case %s: passed", case_name[index]);
    else
      $display("case %s: FAILED with %0d errors", case_name[index], case_errors[index]);
  endfunction

  function automatic void close_case();
    if (current_case >= 0) begin
      case_closed[current_case] = 1'b1;
      if (case_open_ops[current_case] == 0)
        report_case(current_case);
    end
    current_case = -1;
  endfunction

  function automatic void settle_case(int op);
    int index;
    index = op_case[op];
    if (index < 0)
      return;
    case_open_ops[index]--;
    if (case_open_ops[index] == 0 && case_closed[index])
      report_case(index);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic vce_uop new_uop(string label, int sew, int rows);
    vce_uop uop;
    uop       = new();
    uop.label = label;
    uop.sew   = 2'(sew);
    uop.rows  = rows;
    for (int r = 0; r < ROWS_MAX; r++) begin
      for (int b = 0; b < ROW_BYTES; b += 4) begin
        logic [31:0] word;
        word = random32();
        for (int i = 0; i < 4; i++)
          uop.source[r][b + i] = word[8 * i +: 8];
      end
      for (int t = 0; t < LANES; t++)
        uop.mask[r][t] = 16'(random32());
      for (int t = 0; t < LANES; t++)
        for (int e = 0; e < uop.lane_elements(); e++)
          uop.mask[r][t][e] = 1'b0;
    end
    return uop;
  endfunction

  // Unused mask bits keep their random values, which the unit must ignore
  function automatic void fill_density(vce_uop uop, int row, int percent);
    for (int t = 0; t < LANES; t++)
      for (int e = 0; e < uop.lane_elements(); e++)
        uop.mask[row][t][e] = chance(percent);
  endfunction

  function automatic void fill_lane(vce_uop uop, int row, int lane, bit value);
    for (int e = 0; e < uop.lane_elements(); e++)
      uop.mask[row][lane][e] = value;
  endfunction

  function automatic void fill_row(vce_uop uop, int row, bit value);
    for (int t = 0; t < LANES; t++)
      fill_lane(uop, row, t, value);
  endfunction

  function automatic void clear_rows(vce_uop uop);
    for (int r = 0; r < ROWS_MAX; r++)
      fill_row(uop, r, 1'b0);
  endfunction

  function automatic vce_uop density_uop(string label, int sew, int rows, int percent);
    vce_uop uop;
    uop = new_uop(label, sew, rows);
    for (int r = 0; r < rows; r++)
      fill_density(uop, r, percent);
    return uop;
  endfunction

  function automatic vce_uop mixed_uop(string label, int sew, int rows);
    vce_uop uop;
    int     kind;
    uop  = new_uop(label, sew, rows);
    kind = random_range(0, 5);
    for (int r = 0; r < rows; r++) begin
      case (kind)
        0:       fill_row(uop, r, 1'b0);
        1:       fill_row(uop, r, 1'b1);
        2:       fill_density(uop, r, 10);
        3:       fill_density(uop, r, 90);
        4:       fill_density(uop, r, random_range(0, 100));
        default: fill_density(uop, r, 50);
      endcase
    end
    return uop;
  endfunction

  // Random width and row count; one random call per statement keeps the
  // stimulus of a seed the same in every simulator
  function automatic vce_uop random_uop(string label, int min_rows, int max_rows);
    int sew;
    int rows;
    sew  = random_range(0, 3);
    rows = random_range(min_rows, max_rows);
    return mixed_uop(label, sew, rows);
  endfunction

  // Exactly the given number of active elements, spread over the group
  function automatic void fill_count(vce_uop uop, int count);
    int slots [$];
    int pick;
    int slot;
    int per_row;
    clear_rows(uop);
    per_row = LANES * uop.lane_elements();
    for (int i = 0; i < uop.rows * per_row; i++)
      slots.push_back(i);
    for (int i = 0; i < count; i++) begin
      pick        = random_range(i, slots.size() - 1);
      slot        = slots[pick];
      slots[pick] = slots[i];
      slots[i]    = slot;
      uop.set_element(slot / per_row, (slot % per_row) / uop.lane_elements(),
                      slot % uop.lane_elements(), 1'b1);
    end
  endfunction

  // One active element per row, at a random place
  function automatic void fill_single(vce_uop uop);
    clear_rows(uop);
    for (int r = 0; r < uop.rows; r++) begin
      int lane;
      int element;
      lane    = random_range(0, LANES - 1);
      element = random_range(0, uop.lane_elements() - 1);
      uop.set_element(r, lane, element, 1'b1);
    end
  endfunction

  function automatic int push_uop(vce_uop uop, bit mode);
    int id;
    id = plan.size();
    if (id >= MAX_OPS || total_rows + uop.rows > MAX_ROWS) begin
      fail(-1, 0, 0, "bench plan is full");
      return id;
    end
    uop.id                = id;
    plan.push_back(uop);
    row_base[id]          = total_rows;
    op_case[id]           = current_case;
    op_mode_want[id]      = mode;
    op_mode_any[id]       = 1'b0;
    op_not_before[id]     = 0;
    op_accept[id]         = -1;
    op_done[id]           = -1;
    op_abandoned[id]      = 1'b0;
    op_errors[id]         = 0;
    op_stall_last[id]     = 1'b0;
    op_stalled[id]        = 1'b0;
    op_stall_back[id]     = 0;
    op_pause_row[id]      = -1;
    op_pause_len[id]      = 0;
    op_pause_lanes[id]    = 8'h00;
    op_pause_streams[id]  = 2'b00;
    op_data_delay[id]     = 0;
    op_mask_delay[id]     = 0;
    op_uop_first[id]      = full_rate && total_rows == chain_start;
    op_last_write[id]     = -1;
    for (int t = 0; t < LANES; t++) begin
      lane_row[id][t]      = -1;
      lane_next_row[id][t] = 0;
      lane_last[id][t]     = -1;
      for (int r = 0; r < ROWS_MAX; r++)
        lane_got[id][t][r] = 16'h0000;
    end
    for (int r = 0; r < uop.rows; r++) begin
      row_op[total_rows]    = id;
      row_index[total_rows] = r;
      row_beats[total_rows] = 0;
      row_read[total_rows]  = -1;
      row_first[total_rows] = NEVER;
      row_eff[total_rows]   = -1;
      for (int t = 0; t < LANES; t++) begin
        data_taken[t][total_rows] = -1;
        mask_taken[t][total_rows] = -1;
      end
      total_rows++;
    end
    if (current_case >= 0)
      case_open_ops[current_case]++;
    return id;
  endfunction

  // ==========================================================================
  // Register port requests
  // ==========================================================================
  function automatic int axi_new(bit write, logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
                                 string label);
    int index;
    index = axi_count;
    if (index >= MAX_AXI) begin
      fail(-1, 0, 0, "bench register log is full");
      return 0;
    end
    axi_count++;
    axi_log[index].write         = write;
    axi_log[index].addr          = addr;
    axi_log[index].data          = data;
    axi_log[index].strb          = strb;
    axi_log[index].start         = 0;
    axi_log[index].aw_delay      = 0;
    axi_log[index].w_delay       = 0;
    axi_log[index].resp_delay    = 0;
    axi_log[index].addr_edge     = -1;
    axi_log[index].data_edge     = -1;
    axi_log[index].write_edge    = -1;
    axi_log[index].resp_edge     = -1;
    axi_log[index].rdata         = 32'h0;
    axi_log[index].resp          = 2'b00;
    axi_log[index].dropped       = 1'b0;
    axi_log[index].done          = 1'b0;
    axi_log[index].want_core_reset = 1'b0;
    axi_log[index].want_error    = -1;
    axi_log[index].label         = label;
    return index;
  endfunction

  function automatic int axi_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
                                   string label = "", int aw_delay = 0, int w_delay = 0,
                                   int resp_delay = 0, int start = 0);
    int index;
    index = axi_new(1'b1, addr, data, strb, label);
    axi_log[index].aw_delay   = aw_delay;
    axi_log[index].w_delay    = w_delay;
    axi_log[index].resp_delay = resp_delay;
    axi_log[index].start      = start;
    axi_wq.push_back(index);
    if (addr == REG_CTRL) begin
      ctrl_pending++;
      if (strb[0])
        ctrl_target = data[0];
    end
    return index;
  endfunction

  function automatic int axi_read(logic [7:0] addr, string label = "", int ar_delay = 0,
                                  int resp_delay = 0, int start = 0);
    int index;
    index = axi_new(1'b0, addr, 32'h0, 4'h0, label);
    axi_log[index].aw_delay   = ar_delay;
    axi_log[index].resp_delay = resp_delay;
    axi_log[index].start      = start;
    axi_rq.push_back(index);
    return index;
  endfunction

  function automatic bit register_valid(logic [7:0] addr);
    return addr[1:0] == 2'b00 && addr <= REG_HOLDS;
  endfunction

  // STATUS is read-only, so a write to it gets SLVERR like an unmapped one
  function automatic bit write_refused(logic [7:0] addr);
    return !register_valid(addr) || addr == REG_STATUS;
  endfunction

  // Counter requests are refused from the third core_clk edge of a core
  // reset to the fourth of its release, both counted from the first edge
  // that samples the new level.
  function automatic bit counter_refused(logic [7:0] addr, int at);
    if (addr != REG_OPS && addr != REG_ROWS && addr != REG_HOLDS)
      return 1'b0;
    foreach (core_lows[i])
      if (at >= core_lows[i] + 2 && (i >= core_highs.size() || at <= core_highs[i] + 3))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit request_refused(bit write, logic [7:0] addr, int at);
    return (write ? write_refused(addr) : !register_valid(addr)) || counter_refused(addr, at);
  endfunction

  // Write performed at the edge before bvalid was first seen
  function automatic void axi_write_performed(int index);
    axi_log[index].write_edge = cycle - 1;
    if (axi_log[index].addr == REG_CTRL) begin
      if (axi_log[index].strb[0]) begin
        ctrl_shadow = axi_log[index].data[0];
        ctrl_edges.push_back(cycle - 1);
        ctrl_values.push_back(axi_log[index].data[0]);
      end
      ctrl_pending--;
    end
  endfunction

  function automatic void axi_drop(int index);
    if (axi_log[index].write && axi_log[index].write_edge < 0 && axi_log[index].addr == REG_CTRL)
      ctrl_pending--;
    axi_log[index].dropped = 1'b1;
  endfunction

  // ==========================================================================
  // Sampling and resets
  // ==========================================================================
  function automatic void sample_outputs();
    s_rd_data_ready = rd_data_ready;
    s_rd_mask_ready = rd_mask_ready;
    s_wr_data       = wr_data;
    s_wr_be         = wr_be;
    s_wr_row        = wr_row;
    s_wr_last       = wr_last;
    s_wr_valid      = wr_valid;
    s_uop_ready     = uop_ready;
    s_uop_done      = uop_done;
    s_awready       = s_axil_awready;
    s_wready        = s_axil_wready;
    s_bresp         = s_axil_bresp;
    s_bvalid        = s_axil_bvalid;
    s_arready       = s_axil_arready;
    s_rdata         = s_axil_rdata;
    s_rresp         = s_axil_rresp;
    s_rvalid        = s_axil_rvalid;
  endfunction

  function automatic logic [40:0] csr_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
            s_axil_rdata, s_axil_rresp, s_axil_rvalid};
  endfunction

  function automatic bit core_refusing(int at);
    if (core_low < 0 || at < core_low + 5)
      return 1'b0;
    return !core_released || at <= core_high + 4;
  endfunction

  function automatic bit core_disturbed(int at);
    if (core_low < 0 || at < core_low)
      return 1'b0;
    return !core_released || at <= core_high + 5;
  endfunction

  function automatic bit csr_refusing(int at);
    if (csr_low < 0 || at < csr_low + 7)
      return 1'b0;
    return !csr_released || at <= csr_high + 6;
  endfunction

  function automatic bit csr_disturbed(int at);
    if (csr_low < 0 || at < csr_low)
      return 1'b0;
    return !csr_released || at <= csr_high + 6;
  endfunction

  // A core reset abandons every micro-op that has not completed
  function automatic void abandon_core();
    void'(effective_read(total_rows - 1));
    for (int k = 0; k < plan.size(); k++)
      if (op_done[k] < 0 && !op_abandoned[k]) begin
        op_abandoned[k] = 1'b1;
        ops_settled++;
        settle_case(k);
      end
    for (int t = 0; t < LANES; t++) begin
      lane_ops[t]        = {};
      data_next[t]       = total_rows;
      mask_next[t]       = total_rows;
      data_offer[t]      = 1'b0;
      mask_offer[t]      = 1'b0;
      lane_stalled[t]    = 1'b0;
      lane_ready_plan[t] = {};
      drain_due[t]       = NEVER;
    end
    done_order         = {};
    next_uop           = plan.size();
    uop_offer          = 1'b0;
    chain_start        = total_rows;
    eff_upto           = total_rows;
    traffic_enabled    = 1'b1;
    strict_from        = NEVER;
    first_accept_after_reset = -1;
  endfunction

  // A csr reset drops every register access in flight and returns CTRL to 0
  function automatic void abandon_csr();
    if (w_current >= 0)
      axi_drop(w_current);
    foreach (b_wait[i])
      axi_drop(b_wait[i]);
    if (r_current >= 0)
      axi_drop(r_current);
    foreach (r_wait[i])
      axi_drop(r_wait[i]);
    w_current   = -1;
    b_wait      = {};
    b_seen      = 1'b0;
    r_current   = -1;
    r_wait      = {};
    r_seen      = 1'b0;
    ctrl_shadow = 1'b0;
    ctrl_target = 1'b0;
    foreach (axi_wq[i])
      if (axi_log[axi_wq[i]].addr == REG_CTRL && axi_log[axi_wq[i]].strb[0])
        ctrl_target = axi_log[axi_wq[i]].data[0];
    axi_enabled = 1'b1;
  endfunction

  function automatic void reset_step();

    // Core reset
    if (core_reset_left > 0) begin
      if (core_rst_n) begin
        core_rst_n    = 1'b0;
        core_low      = cycle;
        core_released = 1'b0;
        core_lows.push_back(cycle);
      end
      core_reset_left--;
    end
    else if (!core_rst_n) begin
      core_rst_n    = 1'b1;
      core_high     = cycle;
      core_released = 1'b1;
      core_highs.push_back(cycle);
    end
    if (core_low >= 0 && cycle == core_low + 5)
      abandon_core();

    // csr reset, counted in csr edges, which are the odd core edges
    if (csr_reset_left > 0) begin
      if (csr_rst_n) begin
        csr_rst_n    = 1'b0;
        csr_low      = csr_edge_next ? cycle : cycle + 1;
        csr_released = 1'b0;
        csr_lows.push_back(csr_low);
        ctrl_edges.push_back(csr_low);
        ctrl_values.push_back(1'b0);
      end
      csr_reset_left--;
    end
    else if (!csr_rst_n) begin
      csr_rst_n    = 1'b1;
      csr_high     = csr_edge_next ? cycle : cycle + 1;
      csr_released = 1'b1;
      csr_highs.push_back(csr_high);
    end
    if (csr_low >= 0 && cycle == csr_low + 7)
      abandon_csr();
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  function automatic void axi_monitor();
    bit exempt;
    if (!axi_enabled)
      return;
    exempt = csr_disturbed(cycle);

    // csr outputs change only at csr edges
    if (!csr_edge_next)
      csr_outputs_first = csr_outputs();
    else if (cycle > 20 && csr_outputs() !== csr_outputs_first)
      fail(-1, 0, 0, "register port output changed between csr edges");

    // Write response
    if (s_bvalid && !b_seen && !exempt) begin
      if (b_wait.size() == 0)
        fail(-1, 0, 0, "bvalid with no write in flight");
      else begin
        int index;
        int later;
        index = b_wait[0];
        later = (axi_log[index].addr_edge > axi_log[index].data_edge) ?
                axi_log[index].addr_edge : axi_log[index].data_edge;
        axi_write_performed(index);
        if (axi_log[index].write_edge != later && axi_log[index].write_edge != later + 2)
          fail(-1, 0, 0, $sformatf("write at 0x%02h performed at edge %0d, handshakes ended at %0d",
                                   axi_log[index].addr, axi_log[index].write_edge, later));
        axi_log[index].resp       = s_bresp;
        if (s_bresp !== (request_refused(1'b1, axi_log[index].addr, axi_log[index].write_edge) ?
                         RESP_SLVERR : RESP_OKAY))
          fail(-1, 0, 0, $sformatf("write at 0x%02h got bresp %0d",
                                   axi_log[index].addr, s_bresp));
      end
      b_seen = 1'b1;
      b_age  = 0;
    end
    else if (b_seen && !exempt) begin
      if (!s_bvalid)
        fail(-1, 0, 0, "bvalid fell before its handshake");
      else if (b_wait.size() > 0 && s_bresp !== axi_log[b_wait[0]].resp)
        fail(-1, 0, 0, "bresp changed while pending");
    end

    // Read response
    if (s_rvalid && !r_seen && !exempt) begin
      if (r_wait.size() == 0)
        fail(-1, 0, 0, "rvalid with no read in flight");
      else begin
        int index;
        index = r_wait[0];
        axi_log[index].rdata      = s_rdata;
        axi_log[index].resp       = s_rresp;
        if (cycle != axi_log[index].addr_edge + 1)
          fail(-1, 0, 0, $sformatf("rvalid for 0x%02h rose %0d cycles after its address edge",
                                   axi_log[index].addr, cycle - axi_log[index].addr_edge));
      end
      r_seen = 1'b1;
    end
    else if (r_seen && !exempt) begin
      if (!s_rvalid)
        fail(-1, 0, 0, "rvalid fell before its handshake");
      else if (r_wait.size() > 0 &&
               (s_rdata !== axi_log[r_wait[0]].rdata || s_rresp !== axi_log[r_wait[0]].resp))
        fail(-1, 0, 0, "read response changed while pending");
    end
  endfunction

  function automatic void axi_drive();
    bit         awvalid;
    bit         wvalid;
    bit         arvalid;
    bit         bready;
    bit         rready;
    logic [7:0] araddr;

    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;

    // Write address and data
    if (w_current < 0 && axi_enabled && axi_wq.size() > 0 && cycle >= axi_log[axi_wq[0]].start) begin
      w_current = axi_wq.pop_front();
      w_age     = 0;
      aw_taken  = 1'b0;
      w_taken   = 1'b0;
    end
    if (w_current >= 0) begin
      awvalid = !aw_taken && w_age >= axi_log[w_current].aw_delay;
      wvalid  = !w_taken && w_age >= axi_log[w_current].w_delay;
    end
    s_axil_awvalid = awvalid;
    s_axil_wvalid  = wvalid;
    s_axil_awaddr  = awvalid ? axi_log[w_current].addr : 8'(random32());
    s_axil_wdata   = wvalid ? axi_log[w_current].data : random32();
    s_axil_wstrb   = wvalid ? axi_log[w_current].strb : 4'(random32());
    if ((awvalid && s_awready) || (wvalid && s_wready)) begin
      if (s_bvalid)
        fail(-1, 0, 0, "write taken while a write response is pending");
      if (awvalid && s_awready) begin
        aw_taken                     = 1'b1;
        axi_log[w_current].addr_edge = cycle;
      end
      if (wvalid && s_wready) begin
        w_taken                      = 1'b1;
        axi_log[w_current].data_edge = cycle;
      end
      last_progress = cycle;
    end
    if (w_current >= 0) begin
      if (aw_taken && w_taken) begin
        b_wait.push_back(w_current);
        w_current = -1;
      end
      else
        w_age++;
    end

    // Write response
    bready = b_seen && b_wait.size() > 0 && b_age >= axi_log[b_wait[0]].resp_delay;
    s_axil_bready = bready;
    if (b_seen)
      b_age++;
    if (bready && s_bvalid) begin
      int index;
      index = b_wait.pop_front();
      axi_log[index].resp_edge = cycle;
      axi_log[index].done      = 1'b1;
      b_seen                   = 1'b0;
      last_progress            = cycle;
    end

    // Read address
    if (r_current < 0 && axi_enabled && axi_rq.size() > 0 && cycle >= axi_log[axi_rq[0]].start) begin
      r_current = axi_rq.pop_front();
      r_age     = 0;
    end
    if (r_current >= 0)
      arvalid = r_age >= axi_log[r_current].aw_delay;
    araddr         = arvalid ? axi_log[r_current].addr : 8'(random32());
    s_axil_arvalid = arvalid;
    s_axil_araddr  = araddr;
    if (arvalid && s_arready) begin
      if (s_rvalid)
        fail(-1, 0, 0, "read address taken while a read response is pending");
      axi_log[r_current].addr_edge     = cycle;
      r_wait.push_back(r_current);
      r_current                        = -1;
      last_progress                    = cycle;
    end
    else if (r_current >= 0)
      r_age++;

    // Read response
    rready = r_seen && r_wait.size() > 0 && r_age_resp >= axi_log[r_wait[0]].resp_delay;
    s_axil_rready = rready;
    if (r_seen)
      r_age_resp++;
    else
      r_age_resp = 0;
    if (rready && s_rvalid) begin
      int index;
      index = r_wait.pop_front();
      axi_log[index].resp_edge = cycle;
      axi_log[index].done      = 1'b1;
      r_seen                   = 1'b0;
      last_progress            = cycle;
    end
  endfunction

  // ==========================================================================
  // Latency bookkeeping
  // ==========================================================================
  // A row can start once every beat of it is in, its micro-op was accepted
  // a cycle earlier and the row before it has started, and never while the
  // pipeline may be held. Hold cycles thus push back every row queued
  // behind them, not only those already in flight.
  function automatic int effective_read(int row);
    while (eff_upto <= row) begin
      int h;
      int k;
      int e;
      h = eff_upto;
      k = row_op[h];
      if (row_beats[h] < 2 * LANES || op_accept[k] < 0)
        return -1;
      e = row_read[h];
      if (op_accept[k] + 1 > e)
        e = op_accept[k] + 1;
      row_early[h] = e;
      if (h > chain_start && row_early[h - 1] + 1 > row_early[h])
        row_early[h] = row_early[h - 1] + 1;
      if (h > chain_start && row_eff[h - 1] + 1 > e)
        e = row_eff[h - 1] + 1;
      while (e < cycle && hold_window[e])
        e++;
      if (verbose && e != row_read[h])
        $display("row %0d (uop %0d row %0d) read %0d accepted %0d starts at %0d", h, k, row_index[h],
                 row_read[h], op_accept[k], e);
      row_eff[h] = e;
      eff_upto++;
    end
    return row_eff[row];
  endfunction

  function automatic int held_cycles(int from, int to);
    if (from < 1)
      from = 1;
    return hold_sum[to] - hold_sum[from - 1];
  endfunction

  // A stall seen in cycle s can hold the pipeline from s + 2. If wr_ready
  // returns in s + 1, the interface lets the hold last until
  // s + STAGE_DEPTH + 2 and no later.
  function automatic void update_hold_window();
    bit window;
    window = 1'b0;
    for (int s = cycle - 2 - HOLD_REACH; s <= cycle - 2; s++)
      if (s >= 1 && any_stall[s])
        window = 1'b1;
    hold_window[cycle] = window;
    hold_sum[cycle]    = hold_sum[cycle - 1] + int'(window);
  endfunction

  // ==========================================================================
  // Write port
  // ==========================================================================
  function automatic void check_write(int t);
    int          k;
    int          row;
    logic [15:0] be;
    bit          last;
    vce_uop      uop;

    row  = int'(s_wr_row[4 * t +: 4]);
    be   = s_wr_be[16 * t +: 16];
    last = s_wr_last[t];
    writes_seen++;

    if (lane_ops[t].size() == 0) begin
      fail(-1, t, row, "write with no micro-op in flight");
      return;
    end
    k   = lane_ops[t][0];
    uop = plan[k];
    op_last_write[k] = cycle;
    if (verbose)
      $display("cycle %0d lane %0d uop %0d row %0d be %04h last %0d", cycle, t, k, row, be, last);

    // Row order
    if (row < lane_row[k][t])
      fail(k, t, row, $sformatf("wr_row fell from %0d", lane_row[k][t]));
    lane_row[k][t] = row;

    // Rules of the mode
    if (uop.mode == EXPAND) begin
      if (row != lane_next_row[k][t])
        fail(k, t, row, $sformatf("expand wrote row %0d where row %0d was due", row, lane_next_row[k][t]));
      lane_next_row[k][t] = row + 1;
      if (be != uop.expect_be[t][row])
        fail(k, t, row, $sformatf("expand enables %04h, expected %04h", be, uop.expect_be[t][row]));
      if (last != (row == uop.rows - 1))
        fail(k, t, row, $sformatf("expand wr_last %0d on row %0d of %0d", last, row, uop.rows));
    end
    else if (be == 16'h0000) begin
      if (!last)
        fail(k, t, row, "compress write without enables and without wr_last");
      else if (row != uop.final_empty_row())
        fail(k, t, row, $sformatf("final write without enables names row %0d, expected %0d",
                                  row, uop.final_empty_row()));
    end

    // Bytes
    for (int i = 0; i < LANE_BYTES; i++) begin
      if (be[i]) begin
        if (row >= uop.rows && uop.mode == EXPAND)
          continue;
        if (lane_got[k][t][row][i])
          fail(k, t, row, $sformatf("byte %0d enabled twice", i));
        else if (!uop.expect_be[t][row][i])
          fail(k, t, row, $sformatf("byte %0d enabled but owes nothing", i));
        else begin
          int read_row;
          int read_cycle;
          int latency;
          int allowed;
          if (s_wr_data[128 * t + 8 * i +: 8] !== uop.expect_data[t][row][i])
            fail(k, t, row, $sformatf("byte %0d is %02h, expected %02h", i,
                                      s_wr_data[128 * t + 8 * i +: 8], uop.expect_data[t][row][i]));
          // A byte waits for every stall of its own write port and for every
          // cycle in which the pipeline may be held by any lane.
          read_row   = row_base[k] + int'(uop.expect_read_row[t][row][i]);
          read_cycle = effective_read(read_row);
          if (read_cycle < 0)
            fail(k, t, row, $sformatf("byte %0d written before its row %0d was read", i,
                                      uop.expect_read_row[t][row][i]));
          else begin
            latency = cycle - read_cycle + 1;
            allowed = LATENCY + held_cycles(read_cycle, cycle) +
                      lane_stall_sum[t][cycle - 1] - lane_stall_sum[t][read_cycle - 1];
            if (latency > allowed)
              fail(k, t, row, $sformatf("byte %0d took %0d cycles from the read of row %0d, limit %0d",
                                        i, latency, uop.expect_read_row[t][row][i], allowed));
            if (latency > max_latency && latency <= LATENCY)
              max_latency = latency;
          end
          bytes_checked++;
        end
        lane_got[k][t][row][i] = 1'b1;
      end
    end

    // Last write of the lane
    if (last) begin
      for (int r = 0; r < ROWS_MAX; r++)
        if (lane_got[k][t][r] != uop.expect_be[t][r])
          fail(k, t, r, $sformatf("lane ended with bytes %04h of %04h", lane_got[k][t][r], uop.expect_be[t][r]));
      if (uop.mode == EXPAND && lane_next_row[k][t] != uop.rows)
        fail(k, t, row, $sformatf("expand ended after %0d of %0d rows", lane_next_row[k][t], uop.rows));
      lane_last[k][t] = cycle;
      void'(lane_ops[t].pop_front());
    end
  endfunction

  function automatic void write_step();
    bit ready [LANES];
    bit stall;

    update_hold_window();

    // Bank readiness, none before the first reset has acted
    for (int t = 0; t < LANES; t++) begin
      ready[t] = 1'b0;
      if (traffic_enabled)
        ready[t] = random_ready ? chance(ready_pct[t]) : 1'b1;
    end

    // wr_ready falls when a marked group reaches its last row
    for (int t = 0; t < LANES; t++)
      if (s_wr_valid[t] && lane_ops[t].size() > 0) begin
        int k;
        k = lane_ops[t][0];
        if (op_stall_last[k] && !op_stalled[k] && int'(s_wr_row[4 * t +: 4]) == plan[k].last_dest_row() - op_stall_back[k]) begin
          op_stalled[k]  = 1'b1;
          stall_all_left = random_range(stall_last_min, stall_last_max);
        end
      end
    if (stall_all_left > 0) begin
      for (int t = 0; t < LANES; t++)
        ready[t] = 1'b0;
      stall_all_left--;
    end

    // Scripted wr_ready, one bit a cycle, then a drain check on the lane
    for (int t = 0; t < LANES; t++)
      if (lane_ready_plan[t].size() > 0) begin
        ready[t] = ready[t] && lane_ready_plan[t].pop_front();
        if (lane_ready_plan[t].size() == 0)
          drain_due[t] = cycle + STAGE_DEPTH + 3;
      end

    stall = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      logic [148:0] payload;
      wr_ready[t] = ready[t];
      payload     = {s_wr_data[128 * t +: 128], s_wr_be[16 * t +: 16], s_wr_row[4 * t +: 4], s_wr_last[t]};

      // A write once offered stays offered and unchanged
      if (lane_stalled[t] && !core_disturbed(cycle)) begin
        if (!s_wr_valid[t])
          fail(-1, t, 0, "wr_valid fell before its handshake");
        else if (payload !== stalled_payload[t])
          fail(-1, t, 0, "write payload changed before its handshake");
      end

      if (s_wr_valid[t] && ready[t]) begin
        check_write(t);
        last_progress = cycle;
      end
      lane_stalled[t]    = s_wr_valid[t] && !ready[t] && traffic_enabled;
      stalled_payload[t] = payload;
      lane_stall_sum[t][cycle] = lane_stall_sum[t][cycle - 1] + int'(lane_stalled[t]);
      stall              = stall || lane_stalled[t];
    end
    any_stall[cycle] = stall;

    // Drain after a scripted stall
    // Scripts run at full rate, where the lane's write port can go empty only
    // in the hold after a stall. The hold lasts until the port and its
    // staging queue have drained, at most STAGE_DEPTH + 1 cycles after
    // wr_ready returns, and no write reaches the port in the cycle after it.
    for (int t = 0; t < LANES; t++)
      if (drain_due[t] != NEVER) begin
        if (!s_wr_valid[t])
          drain_due[t] = NEVER;
        else if (cycle >= drain_due[t]) begin
          fail(-1, t, 0, $sformatf("write port not empty %0d cycles after wr_ready returned",
                                   STAGE_DEPTH + 2));
          drain_due[t] = NEVER;
        end
      end
    if (verbose)
      $display("cycle %0d wr_valid %02h wr_ready %02h stall %0d window %0d data ready %02h mask ready %02h",
               cycle, s_wr_valid, wr_ready, stall, hold_window[cycle], s_rd_data_ready, s_rd_mask_ready);
  endfunction

  // ==========================================================================
  // Completion
  // ==========================================================================
  function automatic void done_step();
    done_pulse[cycle] = s_uop_done && traffic_enabled;
    if (!done_pulse[cycle])
      return;
    last_progress = cycle;
    if (done_order.size() == 0) begin
      fail(-1, 0, 0, "uop_done with no micro-op in flight");
      return;
    end
    begin
      int k;
      int last;
      k    = done_order.pop_front();
      last = -1;
      for (int t = 0; t < LANES; t++) begin
        if (lane_last[k][t] < 0 || lane_last[k][t] >= cycle)
          fail(k, t, 0, "uop_done before this lane's wr_last handshake");
        if (lane_last[k][t] > last)
          last = lane_last[k][t];
      end

      // Two cycles after the last lane, or the cycle after the previous uop_done
      if (last >= 0 && cycle > last + 2 && cycle > last_done + 1)
        fail(k, 0, 0, $sformatf("uop_done %0d cycles after the last wr_last handshake", cycle - last));
      last_done  = cycle;
      op_done[k] = cycle;
      ops_completed++;
      ops_settled++;
      settle_case(k);
    end
  endfunction

  // ==========================================================================
  // Micro-op port
  // ==========================================================================
  function automatic void uop_step();
    if (!uop_offer && traffic_enabled && !uop_hold_off && next_uop < plan.size()) begin
      int k;
      k = next_uop;
      if (cycle >= op_not_before[k] &&
          (op_mode_any[k] || (ctrl_pending == 0 && ctrl_shadow == op_mode_want[k]))) begin
        uop_offer       = 1'b1;
        uop_offer_cycle = cycle;
      end
    end
    uop_valid = uop_offer;
    if (uop_offer)
      uop_data = {58'd0, 4'(plan[next_uop].rows - 1), plan[next_uop].sew};
    else
      uop_data = {58'd0, 6'(random32())};

    if (uop_offer && s_uop_ready) begin
      int k;
      k = next_uop;
      op_accept[k] = cycle;
      plan[k].predict(ctrl_shadow);
      if (verbose)
        $display("cycle %0d: uop %0d of %0d rows offered at %0d accepted, first row %0d", cycle, k,
                 plan[k].rows, uop_offer_cycle, row_base[k]);
      for (int t = 0; t < LANES; t++)
        lane_ops[t].push_back(k);
      done_order.push_back(k);
      next_uop++;
      ops_accepted++;
      uop_offer     = 1'b0;
      last_progress = cycle;
      if (first_accept_after_reset < 0) begin
        first_accept_after_reset = cycle;
        if (uop_offer_cycle <= core_high + 5)
          $display("cycle %0d: first micro-op after reset accepted at edge %0d after release",
                   cycle, cycle - core_high + 1);
      end
      if (strict_from == NEVER)
        strict_from = cycle + 1;
    end

    // CTRL follows the mode of the next micro-op, written once the one before it is accepted
    if (!uop_offer && next_uop < plan.size() && !op_mode_any[next_uop] &&
        op_mode_want[next_uop] != ctrl_target && traffic_enabled)
      void'(axi_write(REG_CTRL, {31'd0, op_mode_want[next_uop]}, 4'hF, ""));
  endfunction

  // ==========================================================================
  // Read port
  // ==========================================================================
  function automatic bit beat_allowed(int t, int stream, int g);
    int k;
    int r;
    k = row_op[g];
    r = row_index[g];

    // A micro-op that starts a stream of groups is accepted before its beats
    // are offered, so that no row waits for its micro-op and every later
    // row starts in the cycle after its read. At full rate this is the
    // first micro-op after a reset.
    if (op_uop_first[k] && (op_accept[k] < 0 || cycle <= op_accept[k]))
      return 1'b0;

    // A paused row waits after the stream's previous beat
    if (op_pause_row[k] == r && r > 0 && op_pause_lanes[k][t] && op_pause_streams[k][stream]) begin
      int previous;
      previous = (stream == DATA_STREAM) ? data_taken[t][g - 1] : mask_taken[t][g - 1];
      if (previous < 0 || cycle <= previous + op_pause_len[k])
        return 1'b0;
    end

    // One stream starts the micro-op later than the other
    if (stream == DATA_STREAM && op_data_delay[k] > 0) begin
      int first;
      first = mask_taken[t][row_base[k]];
      if (first < 0 || cycle <= first + op_data_delay[k])
        return 1'b0;
    end
    if (stream == MASK_STREAM && op_mask_delay[k] > 0) begin
      int first;
      first = data_taken[t][row_base[k]];
      if (first < 0 || cycle <= first + op_mask_delay[k])
        return 1'b0;
    end

    if (random_valid)
      return chance(valid_pct[t][stream]);
    return 1'b1;
  endfunction

  function automatic void take_beat(int t, int stream, int g);
    if (stream == DATA_STREAM)
      data_taken[t][g] = cycle;
    else
      mask_taken[t][g] = cycle;
    row_beats[g]++;
    if (cycle < row_first[g])
      row_first[g] = cycle;
    if (row_beats[g] == 2 * LANES)
      row_read[g] = cycle;
    if (g == chain_start && row_beats[g] == 1 && core_high >= 0 && cycle <= core_high + 8)
      $display("cycle %0d: first read beat after reset taken at edge %0d after release",
               cycle, cycle - core_high + 1);
    last_progress = cycle;
  endfunction

  function automatic void read_step();
    bit all_offer;
    bit all_taken;
    bit gap_offer;
    bit gap_taken;

    for (int t = 0; t < LANES; t++) begin
      if (!data_offer[t] && traffic_enabled && data_next[t] < total_rows)
        data_offer[t] = beat_allowed(t, DATA_STREAM, data_next[t]);
      if (!mask_offer[t] && traffic_enabled && mask_next[t] < total_rows)
        mask_offer[t] = beat_allowed(t, MASK_STREAM, mask_next[t]);
    end

    all_offer = 1'b1;
    all_taken = 1'b1;
    gap_offer = 1'b1;
    gap_taken = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      bit relevant_mask;

      // Drive the beats, or random payload with valid low
      rd_data_valid[t] = data_offer[t];
      rd_mask_valid[t] = mask_offer[t];
      if (data_offer[t]) begin
        int g;
        g = data_next[t];
        for (int i = 0; i < LANE_BYTES; i++)
          rd_data[128 * t + 8 * i +: 8] = plan[row_op[g]].source[row_index[g]][LANE_BYTES * t + i];
      end
      else
        for (int w = 0; w < 4; w++)
          rd_data[128 * t + 32 * w +: 32] = random32();
      if (mask_offer[t])
        rd_mask[16 * t +: 16] = plan[row_op[mask_next[t]]].mask[row_index[mask_next[t]]][t];
      else
        rd_mask[16 * t +: 16] = 16'(random32());

      // The gap figure counts mask beats in expand and data beats in compress
      relevant_mask = mask_next[t] < total_rows && op_mode_want[row_op[mask_next[t]]] == EXPAND;
      if (relevant_mask) begin
        gap_offer = gap_offer && mask_offer[t];
        gap_taken = gap_taken || (mask_offer[t] && s_rd_mask_ready[t]);
      end
      else begin
        gap_offer = gap_offer && data_offer[t];
        gap_taken = gap_taken || (data_offer[t] && s_rd_data_ready[t]);
      end

      all_offer = all_offer && data_offer[t] && mask_offer[t];
      all_taken = all_taken && s_rd_data_ready[t] && s_rd_mask_ready[t];
    end
    all_offered[cycle] = all_offer;

    // At full rate every offered beat is taken in the cycle it is offered
    if (full_rate && all_offer && cycle >= strict_from && !all_taken && !core_disturbed(cycle))
      fail(-1, 0, data_next[0], $sformatf("beats offered on every lane and not all taken (data ready %02h, mask ready %02h)",
                                          s_rd_data_ready, s_rd_mask_ready));
    if (full_rate && gap_offer && !gap_taken && cycle >= strict_from && !core_disturbed(cycle))
      beat_gaps++;

    // Handshakes
    for (int t = 0; t < LANES; t++) begin
      if (data_offer[t] && s_rd_data_ready[t]) begin
        take_beat(t, DATA_STREAM, data_next[t]);
        data_next[t]++;
        data_offer[t] = 1'b0;
      end
      if (mask_offer[t] && s_rd_mask_ready[t]) begin
        take_beat(t, MASK_STREAM, mask_next[t]);
        mask_next[t]++;
        mask_offer[t] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  function automatic void window_checks();
    if (core_refusing(cycle)) begin
      if (s_rd_data_ready != 8'h00 || s_rd_mask_ready != 8'h00 || s_uop_ready)
        fail(-1, 0, 0, $sformatf("core port ready in reset, edge %0d from the reset edge",
                                 cycle - core_low + 1));
      if (s_wr_valid != 8'h00 || s_wr_be != '0)
        fail(-1, 0, 0, "wr_valid or wr_be not low in reset");
      if (s_uop_done)
        fail(-1, 0, 0, "uop_done in reset");
    end
    if (csr_refusing(cycle)) begin
      if (s_awready || s_wready || s_arready || s_bvalid || s_rvalid)
        fail(-1, 0, 0, $sformatf("register port not refusing in reset, csr edge %0d",
                                 (cycle - csr_low) / 2 + 1));
    end
  endfunction

  // Outputs must not follow an input of the same cycle
  function automatic void stability_check();
    if (rd_data_ready !== s_rd_data_ready || rd_mask_ready !== s_rd_mask_ready ||
        wr_valid !== s_wr_valid || wr_data !== s_wr_data || wr_be !== s_wr_be ||
        wr_row !== s_wr_row || wr_last !== s_wr_last || uop_ready !== s_uop_ready ||
        uop_done !== s_uop_done)
      fail(-1, 0, 0, "core output changed with an input in the same cycle");
    if (s_axil_awready !== s_awready || s_axil_wready !== s_wready || s_axil_bvalid !== s_bvalid ||
        s_axil_bresp !== s_bresp || s_axil_arready !== s_arready || s_axil_rvalid !== s_rvalid ||
        s_axil_rdata !== s_rdata || s_axil_rresp !== s_rresp)
      fail(-1, 0, 0, "register output changed with an input in the same cycle");
  endfunction

  // ==========================================================================
  // Main loop
  // ==========================================================================
  task automatic main_loop();
    forever begin
      @(negedge core_clk);
      cycle++;
      csr_edge_next = !csr_clk;
      if (cycle >= MAX_CYCLES - 1) begin
        fail(-1, 0, 0, "run exceeded the cycle limit");
        finish_now();
      end
      sample_outputs();
      reset_step();
      axi_monitor();
      if (csr_edge_next)
        axi_drive();
      write_step();
      done_step();
      uop_step();
      read_step();
      window_checks();
      if (ops_settled < plan.size() && cycle - last_progress > IDLE_LIMIT) begin
        fail(-1, 0, 0, $sformatf("no progress for %0d cycles with %0d micro-ops open",
                                 IDLE_LIMIT, plan.size() - ops_settled));
        finish_now();
      end
      #(period_ns / 4.0);
      stability_check();
    end
  endtask

  // ==========================================================================
  // Script helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_settled();
    while (ops_settled < plan.size())
      @(posedge core_clk);
  endtask

  task automatic wait_accepted(int op);
    while (op_accept[op] < 0 && !op_abandoned[op])
      @(posedge core_clk);
  endtask

  task automatic wait_row_read(int op, int row);
    while (row_read[row_base[op] + row] < 0 && !op_abandoned[op])
      @(posedge core_clk);
  endtask

  task automatic wait_writes(int count);
    int target;
    target = writes_seen + count;
    while (writes_seen < target)
      @(posedge core_clk);
  endtask

  task automatic wait_axi_idle();
    while (axi_wq.size() > 0 || axi_rq.size() > 0 || w_current >= 0 || r_current >= 0 ||
           b_wait.size() > 0 || r_wait.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    while (core_rst_n || core_low < 0 || cycle < core_low + 5)
      @(posedge core_clk);
  endtask

  task automatic csr_reset(int length);
    csr_reset_left = length;
    while (csr_rst_n || csr_low < 0 || cycle < csr_low + 7)
      @(posedge core_clk);
  endtask

  task automatic wait_startup();
    while (!traffic_enabled || !axi_enabled)
      @(posedge core_clk);
  endtask

  function automatic void read_all_registers(string label);
    void'(axi_read(REG_CTRL, label));
    void'(axi_read(REG_STATUS, label));
    void'(axi_read(REG_OPS, label));
    void'(axi_read(REG_ROWS, label));
    void'(axi_read(REG_HOLDS, label));
  endfunction

  // ==========================================================================
  // Final checks of the registers
  // ==========================================================================
  int ops_sum   [MAX_CYCLES];
  int row_latest [MAX_ROWS];
  int holds_low [MAX_CYCLES];
  int holds_high[MAX_CYCLES];

  // Latest CTRL write or csr reset before an edge
  function automatic bit ctrl_at(int at);
    bit value;
    int latest;
    value  = 1'b0;
    latest = -1;
    foreach (ctrl_edges[i])
      if (ctrl_edges[i] < at && ctrl_edges[i] >= latest) begin
        latest = ctrl_edges[i];
        value  = ctrl_values[i];
      end
    return value;
  endfunction

  // Prefix sums of the events that each counter counts. A row counts in the
  // cycle in which it starts: at the earliest the cycle after its first
  // possible read, at the latest the first cycle after its effective read
  // in which the pipeline cannot be held.
  function automatic void build_event_sums();
    void'(effective_read(total_rows - 1));
    for (int g = 0; g < total_rows; g++) begin
      row_latest[g] = -1;
      if (row_eff[g] < 0)
        continue;
      row_latest[g] = row_eff[g] + 1;
      while (row_latest[g] < cycle && hold_window[row_latest[g]])
        row_latest[g]++;
      if (g > 0 && row_latest[g - 1] >= row_latest[g])
        row_latest[g] = row_latest[g - 1] + 1;
    end
    ops_sum[0]    = 0;
    holds_low[0]  = 0;
    holds_high[0] = 0;
    for (int c = 1; c < MAX_CYCLES; c++) begin
      ops_sum[c]    = ops_sum[c - 1] + int'(done_pulse[c]);
      holds_low[c]  = holds_low[c - 1] + int'(c >= 3 && any_stall[c - 2]);
      holds_high[c] = holds_high[c - 1] + int'(hold_window[c]);
    end
  endfunction

  function automatic int rows_started(bit high, int from, int to);
    int count;
    count = 0;
    for (int g = 0; g < total_rows; g++) begin
      if (row_eff[g] < 0)
        continue;
      if (high ? (row_latest[g] >= from && row_early[g] + 1 <= to)
               : (row_early[g] + 1 >= from && row_latest[g] <= to))
        count++;
    end
    return count;
  endfunction

  // Counter history of core resets and writes, in order, with the value each
  // sets. One flat queue holds all three counters, because Verilator builds
  // appends to an array of queues by a variable index wrongly.
  typedef struct {
    int     which;
    int     at;
    int     from;
    longint value;
    bit     write;
    bit     known;
  } counter_set_t;

  counter_set_t counter_sets [$];

  function automatic int counter_index(logic [7:0] addr);
    return (addr == REG_OPS) ? 0 : (addr == REG_ROWS) ? 1 : 2;
  endfunction

  function automatic int event_sum(int which, bit high, int from, int to);
    if (to >= cycle)
      to = cycle - 1;
    if (from < 1)
      from = 1;
    if (to < from)
      return 0;
    case (which)
      0:       return ops_sum[to] - ops_sum[from - 1];
      1:       return rows_started(high, from, to);
      default: return high ? holds_high[to] - holds_high[from - 1] : holds_low[to] - holds_low[from - 1];
    endcase
  endfunction

  // Range of a counter at a read edge from the history built so far; known
  // is 0 where the documents leave the value open.
  function automatic void counter_range(int which, int at, output longint low, output longint high,
                                        output bit known);
    int     chosen;
    int     from;
    longint base;

    chosen = -1;
    foreach (counter_sets[i])
      if (counter_sets[i].which == which && counter_sets[i].at < at)
        chosen = i;
    known = 1'b1;
    base  = 0;
    from  = 1;
    if (chosen >= 0) begin
      base  = counter_sets[chosen].value;
      known = counter_sets[chosen].known;
      from  = counter_sets[chosen].from;
      if (counter_sets[chosen].write && at <= counter_sets[chosen].at + 2)
        known = 1'b0;
    end
    foreach (core_lows[i])
      if (at >= core_lows[i] && at <= core_lows[i] + 5)
        known = 1'b0;
    low  = base + longint'(event_sum(which, 1'b0, from, at - 1));
    high = base + longint'(event_sum(which, 1'b1, from, at - 1));
  endfunction

  function automatic void build_counter_history();
    counter_sets = {};
    for (int which = 0; which < 3; which++) begin
      logic [7:0] addr;
      int         edges  [$];
      int         access [$];
      addr   = (which == 0) ? REG_OPS : (which == 1) ? REG_ROWS : REG_HOLDS;
      edges  = {};
      access = {};

      // Resets (access -1 - index) and writes that reach the counter, by edge
      foreach (core_lows[i]) begin
        edges.push_back(core_lows[i] + 5);
        access.push_back(-1 - i);
      end
      for (int i = 0; i < axi_count; i++)
        if (axi_log[i].write && axi_log[i].addr == addr && axi_log[i].write_edge >= 0 &&
            !counter_refused(addr, axi_log[i].write_edge) &&
            axi_log[i].strb != 4'h0) begin
          edges.push_back(axi_log[i].write_edge);
          access.push_back(i);
        end
      for (int i = 1; i < edges.size(); i++)
        for (int j = i; j > 0 && edges[j] < edges[j - 1]; j--) begin
          int swap;
          swap = edges[j];  edges[j]  = edges[j - 1];  edges[j - 1]  = swap;
          swap = access[j]; access[j] = access[j - 1]; access[j - 1] = swap;
        end

      foreach (edges[n]) begin
        if (access[n] < 0) begin
          int release_edge;
          release_edge = (-1 - access[n] < core_highs.size()) ? core_highs[-1 - access[n]] : NEVER;
          counter_sets.push_back('{which: which, at: edges[n], from: release_edge + 3, value: 0,
                                   write: 1'b0, known: 1'b1});
        end
        else begin
          longint      old_low;
          longint      old_high;
          bit          old_known;
          logic [31:0] merged;
          int          index;
          index = access[n];
          counter_range(which, edges[n], old_low, old_high, old_known);
          merged = 32'(old_low);
          for (int b = 0; b < 4; b++)
            if (axi_log[index].strb[b])
              merged[8 * b +: 8] = axi_log[index].data[8 * b +: 8];
          if (verbose)
            $display("counter 0x%02h written %08h at edge %0d", addr, merged, edges[n]);
          counter_sets.push_back('{which: which, at: edges[n], from: edges[n] + 3,
                                   value: longint'(merged), write: 1'b1,
                                   known: axi_log[index].strb == 4'hF || (old_known && old_low == old_high)});
        end
      end
    end
  endfunction

  // STATUS.ERR as a read taken at edge `at` returns it. Every access answered
  // with SLVERR sets it at its edge, and a STATUS read or a csr reset clears
  // it. A set wins over a STATUS read at the same edge, and a csr reset
  // clears everything up to its release.
  function automatic bit error_at(int at);
    int latest_set;
    int latest_read;
    int latest_reset;
    latest_set   = -1;
    latest_read  = -1;
    latest_reset = -1;
    for (int i = 0; i < axi_count; i++) begin
      if (axi_log[i].write) begin
        if (axi_log[i].write_edge >= 0 && axi_log[i].write_edge < at &&
            request_refused(1'b1, axi_log[i].addr, axi_log[i].write_edge) &&
            axi_log[i].write_edge > latest_set)
          latest_set = axi_log[i].write_edge;
      end
      else if (axi_log[i].addr_edge >= 0 && axi_log[i].addr_edge < at) begin
        if (request_refused(1'b0, axi_log[i].addr, axi_log[i].addr_edge) && axi_log[i].addr_edge > latest_set)
          latest_set = axi_log[i].addr_edge;
        if (axi_log[i].addr == REG_STATUS && axi_log[i].addr_edge > latest_read)
          latest_read = axi_log[i].addr_edge;
      end
    end
    foreach (csr_highs[i])
      if (csr_highs[i] < at && csr_highs[i] > latest_reset)
        latest_reset = csr_highs[i];
    return latest_set >= 0 && latest_set >= latest_read && latest_set > latest_reset;
  endfunction

  function automatic void check_status(int index);
    int          at;
    logic [31:0] value;
    bit          busy_sure;
    bit          busy_free;
    bit          hold_sure;
    bit          hold_free;

    at    = axi_log[index].addr_edge;
    value = axi_log[index].rdata;
    if (value[31:3] != 0)
      fail(-1, 0, 0, $sformatf("STATUS read %08h has reserved bits set", value));
    if (!in_csr_reset_edge(at) && value[2] !== error_at(at))
      fail(-1, 0, 0, $sformatf("STATUS.ERR %0d at edge %0d, expected %0d", value[2], at, error_at(at)));

    busy_sure = 1'b0;
    busy_free = 1'b1;
    for (int k = 0; k < plan.size(); k++) begin
      int accepted;
      int finished;
      accepted = op_accept[k];
      if (accepted < 0)
        continue;
      finished = op_done[k];
      if (op_abandoned[k]) begin
        finished = NEVER;
        foreach (core_lows[i])
          if (core_lows[i] >= accepted && core_lows[i] + 5 < finished)
            finished = core_lows[i] + 5;
      end
      else if (finished < 0)
        finished = NEVER;
      if (accepted <= at - 2 && finished >= at + 1)
        busy_sure = 1'b1;
      if (accepted <= at && finished >= at - 1)
        busy_free = 1'b0;
    end
    if (busy_sure && !value[0])
      fail(-1, 0, 0, $sformatf("STATUS.BUSY 0 at edge %0d with a micro-op in flight", at));
    if (busy_free && value[0])
      fail(-1, 0, 0, $sformatf("STATUS.BUSY 1 at edge %0d with nothing in flight", at));

    hold_sure = at >= 6;
    for (int c = at - 5; c <= at - 2; c++)
      if (c < 1 || !any_stall[c])
        hold_sure = 1'b0;
    hold_free = held_cycles(at - 3, at + 1 < cycle ? at + 1 : cycle - 1) == 0;
    if (hold_sure && !value[1])
      fail(-1, 0, 0, $sformatf("STATUS.HOLD 0 at edge %0d during a write stall", at));
    if (hold_free && value[1])
      fail(-1, 0, 0, $sformatf("STATUS.HOLD 1 at edge %0d with no write stall", at));
  endfunction

  function automatic bit in_csr_reset_edge(int at);
    foreach (csr_lows[i])
      if (at >= csr_lows[i] && at <= csr_lows[i] + 6)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_core_reset_window(int at);
    foreach (core_lows[i])
      if (at >= core_lows[i] + 6 && (i >= core_highs.size() || at <= core_highs[i] + 4))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_registers();
    build_event_sums();
    build_counter_history();
    for (int i = 0; i < axi_count; i++) begin
      int          at;
      logic [31:0] value;
      int          errors_at_start;
      if (axi_log[i].dropped)
        continue;
      if (!axi_log[i].done) begin
        fail(-1, 0, 0, $sformatf("register access %0d at 0x%02h never completed", i, axi_log[i].addr));
        continue;
      end
      if (axi_log[i].write)
        continue;
      at     = axi_log[i].addr_edge;
      value  = axi_log[i].rdata;
      errors_at_start = errors;
      if (axi_log[i].want_core_reset && !in_core_reset_window(at))
        fail(-1, 0, 0, $sformatf("read at 0x%02h meant for the core reset came at edge %0d", axi_log[i].addr, at));

      if (request_refused(1'b0, axi_log[i].addr, at)) begin
        if (axi_log[i].resp !== RESP_SLVERR || value !== 32'h0)
          fail(-1, 0, 0, $sformatf("read at 0x%02h gave %08h resp %0d, expected 0 with SLVERR",
                                   axi_log[i].addr, value, axi_log[i].resp));
      end
      else if (axi_log[i].resp !== RESP_OKAY)
        fail(-1, 0, 0, $sformatf("read at 0x%02h got resp %0d", axi_log[i].addr, axi_log[i].resp));
      else if (axi_log[i].addr == REG_CTRL) begin
        if (!in_csr_reset_edge(at) && value !== {31'd0, ctrl_at(at)})
          fail(-1, 0, 0, $sformatf("CTRL read at edge %0d gave %08h, expected %0d", at, value, ctrl_at(at)));
      end
      else if (in_core_reset_window(at)) begin
        logic [31:0] expect_value;
        expect_value = 32'h0;
        if (axi_log[i].addr == REG_STATUS)
          expect_value[2] = error_at(at);
        if (value !== expect_value)
          fail(-1, 0, 0, $sformatf("register 0x%02h read %08h during core reset, expected %08h",
                                   axi_log[i].addr, value, expect_value));
      end
      else if (axi_log[i].addr == REG_STATUS)
        check_status(i);
      else begin
        longint low;
        longint high;
        bit     known;
        counter_range(counter_index(axi_log[i].addr), at, low, high, known);
        if (verbose)
          $display("counter 0x%02h read %0d at edge %0d, range %0d to %0d, known %0d",
                   axi_log[i].addr, value, at, 32'(low), 32'(high), known);
        if (known) begin
          logic [31:0] span;
          logic [31:0] offset;
          span   = 32'(high - low);
          offset = value - 32'(low);
          if (offset > span)
            fail(-1, 0, 0, $sformatf("counter 0x%02h read %0d at edge %0d, expected %0d to %0d",
                                     axi_log[i].addr, value, at, 32'(low), 32'(high)));
        end
      end

      if (axi_log[i].want_error >= 0 && axi_log[i].addr == REG_STATUS && value[2] !== axi_log[i].want_error[0])
        fail(-1, 0, 0, $sformatf("STATUS read at edge %0d gave ERR %0d, the case expects %0d",
                                 at, value[2], axi_log[i].want_error));

      // Cases carried by a labelled read
      if (axi_log[i].label != "") begin
        if (errors == errors_at_start)
          $display("case %s: passed", axi_log[i].label);
        else
          $display("case %s: FAILED", axi_log[i].label);
      end
    end

    // Same-edge read and write of one register
    for (int i = 0; i < axi_count; i++)
      for (int j = 0; j < axi_count; j++)
        if (axi_log[i].write && !axi_log[j].write && axi_log[i].write_edge >= 0 &&
            axi_log[i].write_edge == axi_log[j].addr_edge && axi_log[i].addr == axi_log[j].addr &&
            register_valid(axi_log[i].addr) && !axi_log[j].dropped)
          $display("register 0x%02h read and written at edge %0d: read returned %08h",
                   axi_log[i].addr, axi_log[i].write_edge, axi_log[j].rdata);
  endfunction

  // ==========================================================================
  // Final checks of groups and figures
  // ==========================================================================
  function automatic void check_groups();
    int worst;
    int clean;
    int measured;
    worst    = 0;
    clean    = 0;
    measured = 0;
    void'(effective_read(total_rows - 1));
    for (int k = 0; k < plan.size(); k++) begin
      int  first_row;
      int  first;
      int  last_read;
      int  last;
      int  length;
      bit  ok;
      if (plan[k].rows != ROWS_MAX || op_abandoned[k] || op_done[k] < 0)
        continue;
      first_row = row_base[k];
      first     = row_first[first_row];
      last_read = row_read[first_row + ROWS_MAX - 1];
      last      = op_last_write[k];
      length    = last - first + 1;

      // A clean group is offered at full rate, never held and never waits for
      // its micro-op. A full-rate run meets the condition throughout, so
      // there every group counts.
      ok = first_row >= chain_start && first_row < eff_upto;
      for (int c = first; ok && c <= last_read; c++)
        if (!all_offered[c])
          ok = 1'b0;
      if (ok && held_cycles(first - HOLD_REACH - 3, last) != 0)
        ok = 1'b0;
      for (int r = 0; ok && r < ROWS_MAX; r++)
        if (row_eff[first_row + r] != row_read[first_row + r])
          ok = 1'b0;
      if (verbose)
        $display("group uop %0d accept %0d first %0d read %0d eff %0d last read %0d last write %0d clean %0d held %0d",
                 k, op_accept[k], first, row_read[first_row], row_eff[first_row], last_read, last, ok,
                 held_cycles(first - HOLD_REACH - 3, last));
      if (!ok && !full_rate)
        continue;
      clean += int'(ok);
      measured++;
      if (length > worst)
        worst = length;
      if (length > GROUP_LIMIT)
        fail(k, 0, 0, $sformatf("16-row group took %0d cycles from first read to last write", length));
    end
    $display("16-row groups measured %0d, clean %0d, worst %0d cycles", measured, clean, worst);
    if (full_rate) begin
      $display("FIGURE group_cycles %0d", worst);
      $display("FIGURE beat_gaps %0d", beat_gaps);
      if (clean == 0)
        fail(-1, 0, 0, "full-rate run without a clean 16-row group");
      if (beat_gaps != 0)
        fail(-1, 0, 0, $sformatf("%0d cycles with a source beat offered on every lane and none taken", beat_gaps));
    end
  endfunction

  task automatic finish_now();
    $display("cycles %0d, micro-ops %0d accepted %0d completed, writes %0d, bytes %0d, worst latency %0d",
             cycle, ops_accepted, ops_completed, writes_seen, bytes_checked, max_latency);
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d bench errors", errors);
    end
  endtask

  // Drain, read every register, and judge the run
  task automatic finish_run();
    wait_settled();
    wait_axi_idle();
    wait_cycles(30);
    read_all_registers("");
    wait_axi_idle();
    wait_cycles(4);
    for (int k = 0; k < plan.size(); k++)
      if (!op_abandoned[k] && op_done[k] < 0)
        fail(k, 0, 0, "micro-op never completed");
    for (int t = 0; t < LANES; t++)
      if (lane_ops[t].size() != 0)
        fail(-1, t, 0, "lane still owes writes at the end");
    check_groups();
    check_registers();
    finish_now();
  endtask

  // ==========================================================================
  // Test patterns
  // ==========================================================================
  function automatic void fill_row_count(vce_uop uop, int row, int count);
    int slots [$];
    int pick;
    int slot;
    fill_row(uop, row, 1'b0);
    for (int i = 0; i < LANES * uop.lane_elements(); i++)
      slots.push_back(i);
    for (int i = 0; i < count; i++) begin
      pick        = random_range(i, slots.size() - 1);
      slot        = slots[pick];
      slots[pick] = slots[i];
      slots[i]    = slot;
      uop.set_element(row, slot / uop.lane_elements(), slot % uop.lane_elements(), 1'b1);
    end
  endfunction

  // First row with lanes 0 to 6 full and lane 7 full or empty
  function automatic vce_uop first_row_uop(int sew, bit lane7);
    vce_uop uop;
    uop = density_uop($sformatf("DR-1 SEW %0d lane 7 %s", 8 << sew, lane7 ? "full" : "empty"),
                      sew, random_range(1, 3), 50);
    for (int t = 0; t < LANES - 1; t++)
      fill_lane(uop, 0, t, 1'b1);
    fill_lane(uop, 0, LANES - 1, lane7);
    return uop;
  endfunction

  // SEW 8, eight active bytes in row 0 and full rows after it
  function automatic vce_uop eight_then_full_uop(string label);
    vce_uop uop;
    uop = new_uop(label, 0, ROWS_MAX);
    fill_row_count(uop, 0, 8);
    for (int r = 1; r < ROWS_MAX; r++)
      fill_row(uop, r, 1'b1);
    return uop;
  endfunction

  // SEW 8, only element 0 of row 0 and full rows after it
  function automatic vce_uop one_then_full_uop(string label);
    vce_uop uop;
    uop = new_uop(label, 0, ROWS_MAX);
    fill_row(uop, 0, 1'b0);
    uop.set_element(0, 0, 0, 1'b1);
    for (int r = 1; r < ROWS_MAX; r++)
      fill_row(uop, r, 1'b1);
    return uop;
  endfunction

  // Lane 0 gets 8 bytes of row 0, where a stale carry would land
  function automatic vce_uop after_reset_uop(string label);
    vce_uop uop;
    uop = density_uop(label, 0, 2, 50);
    fill_row(uop, 0, 1'b0);
    uop.mask[0][0] = 16'h0F0F;
    for (int t = 1; t < LANES; t++)
      fill_density_lane(uop, 0, t, 30);
    return uop;
  endfunction

  function automatic void fill_density_lane(vce_uop uop, int row, int lane, int percent);
    for (int e = 0; e < uop.lane_elements(); e++)
      uop.mask[row][lane][e] = chance(percent);
  endfunction

  function automatic void stall_at_end(int op, int back);
    op_stall_last[op] = 1'b1;
    op_stall_back[op] = back;
  endfunction

  function automatic void pause_row(int op, int row, int length, logic [7:0] lanes, logic [1:0] streams);
    op_pause_row[op]     = row;
    op_pause_len[op]     = length;
    op_pause_lanes[op]   = lanes;
    op_pause_streams[op] = streams;
  endfunction

  function automatic string sew_name(int sew);
    return $sformatf("SEW %0d", 8 << sew);
  endfunction

  function automatic string mode_name(bit mode);
    string name;
    name = "compress";
    if (mode == EXPAND)
      name = "expand";
    return name;
  endfunction

  function automatic void scripted_case(string name, int errors_before);
    if (errors == errors_before)
      $display("case %s: passed", name);
    else
      $display("case %s: FAILED with %0d errors", name, errors - errors_before);
  endfunction

  task automatic axi_write_wait(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
    void'(axi_write(addr, data, strb));
    wait_axi_idle();
  endtask

  task automatic axi_read_wait(logic [7:0] addr, string label = "");
    void'(axi_read(addr, label));
    wait_axi_idle();
  endtask

  function automatic int status_read(string label, int want_error, int start = 0);
    int index;
    index = axi_read(REG_STATUS, label, 0, 0, start);
    axi_log[index].want_error = want_error;
    return index;
  endfunction

  task automatic status_read_wait(string label, int want_error);
    void'(status_read(label, want_error));
    wait_axi_idle();
  endtask

  // A STATUS read taken at the edge that completes a write, with ERR set or
  // clear before that edge
  task automatic status_meets_write(logic [7:0] addr, bit error_before, string name);
    int errors_at_start;
    int start;
    int write;
    int read;

    if (error_before)
      axi_read_wait(8'h24);
    errors_at_start = errors;
    start = cycle + 6;
    write = axi_write(addr, 32'h0000_0000, 4'hF, "", 0, 0, 0, start);
    read  = status_read({name, ": the read returns ERR from before the edge"}, int'(error_before), start);
    wait_axi_idle();
    if (axi_log[write].write_edge < 0 || axi_log[write].write_edge != axi_log[read].addr_edge)
      fail(-1, 0, 0, $sformatf("write at edge %0d and STATUS read at edge %0d did not meet",
                               axi_log[write].write_edge, axi_log[read].addr_edge));
    scripted_case({name, ": write and read at one edge"}, errors_at_start);
    status_read_wait({name, ": ERR after the edge"}, int'(write_refused(addr)));
    status_read_wait({name, ": ERR 0 after the next read"}, 0);
  endtask

  // Every kind of mask at every SEW, then groups of 1 to 16 rows
  task automatic mask_kinds(bit mode, string prefix);
    for (int sew = 0; sew < 4; sew++) begin
      void'(open_case($sformatf("%s %s: all-zero, all-one and random masks", prefix, sew_name(sew))));
      void'(push_uop(density_uop($sformatf("%s %s all zero", prefix, sew_name(sew)), sew, random_range(1, 16), 0), mode));
      void'(push_uop(density_uop($sformatf("%s %s all one", prefix, sew_name(sew)), sew, random_range(1, 16), 100), mode));
      void'(push_uop(density_uop($sformatf("%s %s half", prefix, sew_name(sew)), sew, random_range(1, 16), 50), mode));
      void'(push_uop(density_uop($sformatf("%s %s sparse", prefix, sew_name(sew)), sew, random_range(1, 16), 10), mode));
      void'(push_uop(density_uop($sformatf("%s %s dense", prefix, sew_name(sew)), sew, random_range(1, 16), 90), mode));
      close_case();
    end
    void'(open_case($sformatf("%s partial groups of 1 to 16 rows", prefix)));
    for (int rows = 1; rows <= ROWS_MAX; rows++)
      void'(push_uop(mixed_uop($sformatf("%s %0d rows", prefix, rows), random_range(0, 3), rows), mode));
    close_case();
  endtask

  // ==========================================================================
  // Test compress
  // ==========================================================================
  task automatic test_compress();
    vce_uop uop;
    full_rate = 1'b1;
    mask_kinds(COMPRESS, "compress");

    // DR-1 first row, lane 7 active and inactive
    for (int sew = 0; sew < 4; sew++) begin
      void'(open_case($sformatf("DR-1 %s, lanes 0-6 full, lane 7 full", sew_name(sew))));
      void'(push_uop(first_row_uop(sew, 1'b1), COMPRESS));
      close_case();
      void'(open_case($sformatf("DR-1 %s, lanes 0-6 full, lane 7 empty", sew_name(sew))));
      void'(push_uop(first_row_uop(sew, 1'b0), COMPRESS));
      close_case();
    end

    // DR-4 one active element per row
    for (int sew = 0; sew < 4; sew++) begin
      void'(open_case($sformatf("DR-4 one element per row, 16 rows, %s", sew_name(sew))));
      uop = new_uop($sformatf("DR-4 %s", sew_name(sew)), sew, ROWS_MAX);
      fill_single(uop);
      void'(push_uop(uop, COMPRESS));
      close_case();
    end

    // DR-5 650 bytes followed at once by another micro-op
    void'(open_case("DR-5 650 bytes followed at once by another micro-op"));
    uop = new_uop("DR-5 650 bytes", 0, 8);
    fill_count(uop, 650);
    void'(push_uop(uop, COMPRESS));
    void'(push_uop(random_uop("DR-5 follower", 1, 16), COMPRESS));
    close_case();

    // DR-5 micro-ops under 16 bytes
    void'(open_case("DR-5 micro-ops under 16 bytes"));
    uop = new_uop("DR-5 11 bytes", 0, 2);
    fill_count(uop, 11);
    void'(push_uop(uop, COMPRESS));
    uop = new_uop("DR-5 one element at SEW 64", 3, 1);
    fill_count(uop, 1);
    void'(push_uop(uop, COMPRESS));
    close_case();

    // R2-1 and DR-3 groups without back-pressure
    void'(open_case("R2-1 element 0 then full rows, five groups, no back-pressure"));
    repeat (5)
      void'(push_uop(one_then_full_uop("R2-1"), COMPRESS));
    close_case();
    void'(open_case("DR-3 eight bytes then full rows, groups back to back, no back-pressure"));
    repeat (3)
      void'(push_uop(eight_then_full_uop("DR-3"), COMPRESS));
    close_case();
  endtask

  // ==========================================================================
  // Test expand
  // ==========================================================================
  task automatic test_expand();
    vce_uop uop;
    full_rate = 1'b1;
    mask_kinds(EXPAND, "expand");

    // DR-2 fully active groups
    for (int sew = 0; sew < 4; sew++) begin
      void'(open_case($sformatf("DR-2 fully active 16-row group, %s", sew_name(sew))));
      void'(push_uop(density_uop($sformatf("DR-2 full %s", sew_name(sew)), sew, ROWS_MAX, 100), EXPAND));
      close_case();
    end

    // DR-2 rows 0-2 full, row 3 empty, rows 4-6 full
    for (int sew = 0; sew < 4; sew++) begin
      void'(open_case($sformatf("DR-2 rows 0-2 full, row 3 empty, rows 4-6 full, %s", sew_name(sew))));
      uop = new_uop($sformatf("DR-2 gap %s", sew_name(sew)), sew, 7);
      for (int r = 0; r < 7; r++)
        fill_row(uop, r, r != 3);
      void'(push_uop(uop, EXPAND));
      close_case();
    end

    // DR-17 empty rows between full rows
    void'(open_case("DR-17 runs of empty rows between full rows"));
    uop = new_uop("DR-17", random_range(0, 3), 12);
    for (int r = 0; r < 12; r++)
      fill_row(uop, r, r == 0 || r == 6 || r == 11);
    void'(push_uop(uop, EXPAND));
    close_case();
  endtask

  // ==========================================================================
  // Test back_to_back
  // ==========================================================================
  task automatic test_back_to_back();
    int  order      [$];
    int  stack      [$];
    int  next_edge  [8];
    int  edge_order [8][8];
    bit  seen       [8][8];
    int  covered;
    int  x;
    bit  target;
    full_rate = 1'b1;

    // Eulerian circuit over the eight (mode, SEW) pairs gives every ordered pair once
    for (int v = 0; v < 8; v++) begin
      next_edge[v] = 0;
      for (int w = 0; w < 8; w++) begin
        edge_order[v][w] = w;
        seen[v][w]       = 1'b0;
      end
      for (int w = 7; w > 0; w--) begin
        int pick;
        int swap;
        pick                = random_range(0, w);
        swap                = edge_order[v][w];
        edge_order[v][w]    = edge_order[v][pick];
        edge_order[v][pick] = swap;
      end
    end
    stack.push_back(0);
    while (stack.size() > 0) begin
      int v;
      v = stack[stack.size() - 1];
      if (next_edge[v] < 8) begin
        stack.push_back(edge_order[v][next_edge[v]]);
        next_edge[v]++;
      end
      else begin
        order.push_front(v);
        void'(stack.pop_back());
      end
    end
    covered = 0;
    for (int i = 1; i < order.size(); i++)
      if (!seen[order[i - 1]][order[i]]) begin
        seen[order[i - 1]][order[i]] = 1'b1;
        covered++;
      end
    if (covered != 64)
      fail(-1, 0, 0, $sformatf("bench sequence covers %0d of 64 (mode, SEW) pairs", covered));

    // A long first micro-op gives the CTRL write for the second one time to land
    void'(open_case("every (mode, SEW) pair back to back"));
    void'(push_uop(mixed_uop("lead-in", 0, ROWS_MAX), COMPRESS));
    foreach (order[i])
      void'(push_uop(mixed_uop($sformatf("%s %s", mode_name(1'(order[i] / 4)), sew_name(order[i] % 4)),
                               order[i] % 4, random_range(4, 10)), 1'(order[i] / 4)));
    close_case();

    // DR-7 and R2-3 compress at SEW 8 followed at once by expand at SEW 64
    void'(open_case("DR-7 compress SEW 8 followed at once by expand SEW 64"));
    void'(push_uop(mixed_uop("DR-7 compress SEW 8", 0, 8), COMPRESS));
    void'(push_uop(mixed_uop("DR-7 expand SEW 64", 3, 8), EXPAND));
    close_case();

    // Short micro-ops of one mode
    void'(open_case("micro-ops of 1 to 3 rows back to back"));
    void'(push_uop(mixed_uop("short lead-in", random_range(0, 3), 8), COMPRESS));
    repeat (12)
      void'(push_uop(random_uop("short", 1, 3), COMPRESS));
    close_case();

    // DR-7 CTRL written twice while a micro-op runs
    void'(open_case("DR-7 CTRL written while a micro-op runs"));
    void'(push_uop(density_uop("DR-7 before", 0, ROWS_MAX, 50), COMPRESS));
    x = push_uop(density_uop("DR-7 running", 1, ROWS_MAX, 50), COMPRESS);
    void'(push_uop(density_uop("DR-7 queued", 2, ROWS_MAX, 50), COMPRESS));
    void'(push_uop(density_uop("DR-7 next", 3, ROWS_MAX, 50), EXPAND));
    close_case();
    wait_row_read(x, 2);
    target = ctrl_target;
    void'(axi_write(REG_CTRL, {31'd0, !target}, 4'hF));
    void'(axi_write(REG_CTRL, {31'd0, target}, 4'hF));
  endtask

  // ==========================================================================
  // Test write_stall
  // ==========================================================================
  task automatic test_write_stall();
    vce_uop uop;
    int     k;
    random_ready   = 1'b1;
    stall_last_min = 1;
    stall_last_max = 6;
    for (int t = 0; t < LANES; t++)
      ready_pct[t] = random_range(55, 95);

    void'(open_case("random wr_ready per lane, both modes, wr_ready falling at group ends"));
    repeat (24) begin
      uop = random_uop("stall mix", 1, 16);
      k   = push_uop(uop, 1'(random_range(0, 1)));
      if (chance(40))
        stall_at_end(k, random_range(0, 1));
    end
    close_case();
    wait_settled();

    // R2-1 without back-pressure, once no hold can remain
    random_ready = 1'b0;
    wait_cycles(HOLD_REACH + 4);
    void'(open_case("R2-1 element 0 then full rows, five groups, wr_ready high"));
    k = push_uop(one_then_full_uop("R2-1 ready high"), COMPRESS);
    op_uop_first[k] = 1'b1;
    repeat (4)
      void'(push_uop(one_then_full_uop("R2-1 ready high"), COMPRESS));
    close_case();
    wait_settled();

    // R2-1 and DR-3 with back-pressure
    random_ready = 1'b1;
    for (int t = 0; t < LANES; t++)
      ready_pct[t] = random_range(75, 95);
    void'(open_case("R2-1 element 0 then full rows, six groups, wr_ready low at times"));
    repeat (6) begin
      k = push_uop(one_then_full_uop("R2-1 ready low"), COMPRESS);
      stall_at_end(k, 0);
    end
    close_case();
    void'(open_case("DR-3 eight bytes then full rows, wr_ready falling at the last row"));
    repeat (5) begin
      k = push_uop(eight_then_full_uop("DR-3 stall"), COMPRESS);
      stall_at_end(k, 0);
    end
    close_case();
    wait_settled();

    // One-cycle stalls at a mode boundary, once no hold can remain
    random_ready = 1'b0;
    wait_cycles(HOLD_REACH + 4);
    boundary_stall(SEW_64, EXPAND, LANES);
    boundary_stall(SEW_8, EXPAND, LANES);
    boundary_stall(SEW_64, COMPRESS, 2);
    boundary_stall(SEW_8, COMPRESS, 2);
  endtask

  // A group of 8 rows is followed at once by a group of 4 rows in the other
  // mode, every row fully active with random data, so that each expand row
  // takes a whole new source row. Each lane and onset gets a pair of its
  // own, chained behind the last, and the lane's wr_ready is low for one
  // cycle, from 2 cycles before to 3 cycles after the cycle in which the
  // second group's first row is read at full rate. The hold that follows
  // thus meets the start of that row at each step, while the first group's
  // last rows still wait for their source rows.
  task automatic boundary_stall(int sew, bit first_mode, int lane_count);
    int    firsts  [$];
    int    seconds [$];
    int    lanes   [$];
    int    onsets  [$];
    int    first;
    int    lane;
    int    stalls_before;
    string name;

    name = $sformatf("%s %s then %s", mode_name(first_mode), sew_name(sew), mode_name(!first_mode));
    void'(open_case($sformatf("%s at once, wr_ready of %0d lanes low for a cycle at onsets -2 to +3 from the boundary",
                              name, lane_count)));

    // Lead-in keeps every write port busy up to the first boundary
    void'(push_uop(density_uop({name, " lead-in"}, sew, 4, 100), !first_mode));

    // One pair for each lane and onset
    for (int l = 0; l < lane_count; l++)
      for (int onset = -2; onset <= 3; onset++) begin
        lane  = l * (LANES / lane_count);
        first = push_uop(density_uop($sformatf("%s, lane %0d onset %0d", name, lane, onset), sew, 8, 100),
                         first_mode);
        firsts.push_back(first);
        seconds.push_back(push_uop(density_uop($sformatf("%s, lane %0d onset %0d, second", name, lane, onset),
                                               sew, 4, 100), !first_mode));
        lanes.push_back(lane);
        onsets.push_back(onset);
      end
    close_case();

    // Stall counted from the read of the first group's row 0
    foreach (firsts[i]) begin
      first = firsts[i];
      lane  = lanes[i];
      wait_row_read(first, 0);
      if (cycle != row_read[row_base[first]])
        fail(first, lane, 0, "boundary stall scheduled after its group had started");
      stalls_before = lane_stall_sum[lane][cycle];
      repeat (plan[first].rows - 1 + onsets[i])
        lane_ready_plan[lane].push_back(1'b1);
      lane_ready_plan[lane].push_back(1'b0);
      while (lane_ready_plan[lane].size() > 0)
        @(posedge core_clk);
      if (lane_stall_sum[lane][cycle] == stalls_before)
        fail(first, lane, 0, $sformatf("boundary stall at onset %0d met no write", onsets[i]));

      // The second group is accepted by the read of the first group's last row
      wait_row_read(first, plan[first].rows - 1);
      if (op_accept[seconds[i]] < 0 || op_accept[seconds[i]] > row_read[row_base[first] + plan[first].rows - 1])
        fail(seconds[i], lane, 0, "second group did not follow the first at once");
    end
    wait_settled();
  endtask

  // ==========================================================================
  // Test group_stall
  // ==========================================================================
  task automatic test_group_stall();
    int k;
    stall_last_min = 1;
    stall_last_max = 8;

    void'(open_case("DR-3 groups back to back, wr_ready falling at the last row"));
    repeat (6) begin
      k = push_uop(eight_then_full_uop("DR-3 group end"), COMPRESS);
      stall_at_end(k, 0);
    end
    close_case();
    void'(open_case("R2-1 groups back to back, wr_ready falling near the group end"));
    repeat (6) begin
      k = push_uop(one_then_full_uop("R2-1 group end"), COMPRESS);
      stall_at_end(k, random_range(0, 1));
    end
    close_case();
    wait_settled();

    random_ready = 1'b1;
    for (int t = 0; t < LANES; t++)
      ready_pct[t] = random_range(80, 97);
    void'(open_case("R2-1 and DR-3 groups with random wr_ready"));
    repeat (4) begin
      void'(push_uop(one_then_full_uop("R2-1 random"), COMPRESS));
      k = push_uop(eight_then_full_uop("DR-3 random"), COMPRESS);
      stall_at_end(k, 0);
    end
    close_case();
    wait_settled();
    random_ready = 1'b0;
    wait_cycles(HOLD_REACH + 4);
    double_stall();
  endtask

  // Two short stalls of one lane at full rate
  // A hold that ends before the staging queue drains leaves entries in it
  // while the pipeline runs, and the second stall then finds it occupied.
  // Each spacing moves on to the next lane.
  task automatic double_stall();
    int errors_at_start;
    int first;
    int pattern;
    int lane;
    int stalls_before;

    errors_at_start = errors;
    pattern         = 0;

    // SEW 8, all-active 16-row groups back to back
    first = push_uop(density_uop("double stall", 0, ROWS_MAX, 100), COMPRESS);
    repeat (STALL_GROUPS - 1)
      void'(push_uop(density_uop("double stall", 0, ROWS_MAX, 100), COMPRESS));
    wait_row_read(first, 2);
    wait_cycles(LATENCY);

    // Stall of one or two cycles, wr_ready high for 1 to 6 cycles, stall again
    for (int length = 1; length <= 2; length++)
      for (int gap = 1; gap <= 6; gap++)
        for (int second = 1; second <= 2; second++) begin
          lane          = pattern % LANES;
          stalls_before = lane_stall_sum[lane][cycle - 1];
          repeat (length)
            lane_ready_plan[lane].push_back(1'b0);
          repeat (gap)
            lane_ready_plan[lane].push_back(1'b1);
          repeat (second)
            lane_ready_plan[lane].push_back(1'b0);
          while (lane_ready_plan[lane].size() > 0)
            @(posedge core_clk);
          wait_cycles(STAGE_DEPTH + 6);
          if (lane_stall_sum[lane][cycle - 1] == stalls_before)
            fail(-1, lane, 0, $sformatf("double stall %0d-%0d-%0d met no write", length, gap, second));
          pattern++;
        end

    // The last group must still be in flight, or the later spacings ran
    // without full-rate traffic
    if (row_read[total_rows - 1] >= 0)
      fail(-1, 0, 0, "double stall spacings outlasted their traffic");
    wait_settled();
    scripted_case($sformatf("two short stalls of one lane at full rate, %0d spacings", pattern),
                  errors_at_start);
  endtask

  // ==========================================================================
  // Test lane_skew
  // ==========================================================================
  task automatic test_lane_skew();
    int k;

    // DR-6 lane 5 withholds row 6 for a cycle
    void'(open_case("DR-6 lane 5 withholds row 6 for one cycle, compress"));
    k = push_uop(mixed_uop("DR-6 compress", 0, 12), COMPRESS);
    pause_row(k, 6, 1, 8'h20, 2'b11);
    close_case();
    void'(open_case("DR-6 lane 5 withholds row 6 for one cycle, expand"));
    k = push_uop(mixed_uop("DR-6 expand", 0, 12), EXPAND);
    pause_row(k, 6, 1, 8'h20, 2'b11);
    close_case();

    // R2-5 data and mask of one lane in different cycles
    void'(open_case("R2-5 lane 3 data beat two cycles after its mask beat, both modes"));
    k = push_uop(mixed_uop("R2-5 compress", random_range(0, 3), 10), COMPRESS);
    pause_row(k, 4, 2, 8'h08, 2'b01);
    k = push_uop(mixed_uop("R2-5 expand", random_range(0, 3), 10), EXPAND);
    pause_row(k, 4, 2, 8'h08, 2'b10);
    close_case();
    wait_settled();

    // Independent random valids
    random_valid = 1'b1;
    for (int t = 0; t < LANES; t++) begin
      valid_pct[t][DATA_STREAM] = random_range(40, 95);
      valid_pct[t][MASK_STREAM] = random_range(40, 95);
    end
    void'(open_case("independent random valids on every lane and stream, both modes"));
    repeat (28) begin
      vce_uop uop;
      uop = random_uop("skew", 1, 16);
      void'(push_uop(uop, 1'(random_range(0, 1))));
    end
    close_case();
  endtask

  // ==========================================================================
  // Test source_pause
  // ==========================================================================
  task automatic test_source_pause();
    vce_uop uop;
    int     k;

    // R2-6 the carry is written while every bank withholds the next row
    void'(open_case("R2-6 100 bytes, a row that spills, then row 2 withheld 20 cycles"));
    uop = new_uop("R2-6 compress", 0, 4);
    fill_row_count(uop, 0, 100);
    fill_row_count(uop, 1, 60);
    fill_density(uop, 2, 50);
    fill_density(uop, 3, 50);
    k = push_uop(uop, COMPRESS);
    pause_row(k, 2, 20, 8'hFF, 2'b11);
    close_case();
    void'(open_case("expand with row 2 withheld 20 cycles"));
    k = push_uop(mixed_uop("pause expand", random_range(0, 3), 5), EXPAND);
    pause_row(k, 2, 20, 8'hFF, 2'b11);
    close_case();
    // The window is primed once, by the group's first row, and a gap right
    // after that row must not prime it again
    void'(open_case("expand with row 1 withheld 20 cycles"));
    k = push_uop(mixed_uop("pause expand row 1", random_range(0, 3), 5), EXPAND);
    pause_row(k, 1, 20, 8'hFF, 2'b11);
    close_case();

    // A first row with no active element leaves the window at source row
    // 0, so a second prime during the gap would load row 1 too early
    for (int length = 1; length <= 20; length += 19) begin
      void'(open_case($sformatf("expand, empty first row, row 1 withheld %0d cycles", length)));
      uop = new_uop("pause expand empty row 0", random_range(0, 3), 4);
      fill_row(uop, 0, 1'b0);
      fill_density(uop, 1, 50);
      uop.set_element(1, 0, 0, 1'b1);
      fill_density(uop, 2, 50);
      fill_density(uop, 3, 50);
      k = push_uop(uop, EXPAND);
      pause_row(k, 1, length, 8'hFF, 2'b11);
      close_case();
    end

    // One stream runs ahead of the other
    void'(open_case("compress, data stream ahead of the mask stream"));
    k = push_uop(mixed_uop("data ahead compress", random_range(0, 3), 12), COMPRESS);
    op_mask_delay[k] = 6;
    close_case();
    void'(open_case("compress, mask stream ahead of the data stream"));
    k = push_uop(mixed_uop("mask ahead compress", random_range(0, 3), 12), COMPRESS);
    op_data_delay[k] = 3;
    close_case();
    void'(open_case("expand, data stream ahead of the mask stream"));
    k = push_uop(mixed_uop("data ahead expand", random_range(0, 3), 12), EXPAND);
    op_mask_delay[k] = 6;
    k = push_uop(mixed_uop("data ahead expand next", random_range(0, 3), 6), EXPAND);
    op_mask_delay[k] = 4;
    close_case();
    void'(open_case("expand, mask stream ahead of the data stream"));
    k = push_uop(mixed_uop("mask ahead expand", random_range(0, 3), 12), EXPAND);
    op_data_delay[k] = 3;
    close_case();
    wait_settled();
    unread_source_released();
  endtask

  // R2-2: the source rows that an expand micro-op leaves unread are released
  // when the next micro-op's first row starts (specification 2.6), so the
  // micro-op after that finds the lane's whole data queue of SOURCE_DEPTH
  // (18) entries free. A 16-row compress group whose data stream runs 20
  // cycles ahead of its masks must then have its 16 data beats taken in 16
  // cycles in every lane, since a queue falls full only when the other
  // stream lags by more than the queue holds (interface 3.2).
  task automatic unread_source_released();
    int     errors_at_start;
    int     k;
    int     base;
    vce_uop uop;

    errors_at_start = errors;
    uop = new_uop("R2-2 one active element", 0, ROWS_MAX);
    fill_row_count(uop, 0, 1);
    void'(push_uop(uop, EXPAND));
    void'(push_uop(mixed_uop("R2-2 compress after", random_range(0, 3), 2), COMPRESS));
    k = push_uop(density_uop("R2-2 data ahead", random_range(0, 3), ROWS_MAX, 50), COMPRESS);
    op_mask_delay[k] = 20;
    wait_settled();

    base = row_base[k];
    for (int t = 0; t < LANES; t++)
      for (int r = 1; r < ROWS_MAX; r++)
        if (data_taken[t][base] < 0 || data_taken[t][base + r] != data_taken[t][base] + r) begin
          fail(k, t, r, $sformatf("data beat of row %0d taken at cycle %0d, %0d cycles after row 0's",
                                  r, data_taken[t][base + r], data_taken[t][base + r] - data_taken[t][base]));
          break;
        end
    scripted_case("R2-2 unread source rows of an expand group released at the next micro-op", errors_at_start);
  endtask

  // ==========================================================================
  // Test core_reset
  // ==========================================================================
  // During the reset counter requests are refused, STATUS reads BUSY and
  // HOLD as 0 and CTRL is kept.
  task automatic registers_in_core_reset();
    int reads [$];
    void'(axi_write(REG_OPS, 32'h0000_0055, 4'hF));
    reads.push_back(axi_read(REG_OPS, "OPS read refused in core reset"));
    reads.push_back(axi_read(REG_ROWS, "ROWS read refused in core reset"));
    reads.push_back(axi_read(REG_HOLDS, "HOLDS read refused in core reset"));
    reads.push_back(axi_read(REG_STATUS, "STATUS reads BUSY and HOLD 0 in core reset"));
    reads.push_back(axi_read(REG_CTRL, "CTRL kept in core reset"));
    foreach (reads[i])
      axi_log[reads[i]].want_core_reset = 1'b1;
  endtask

  task automatic test_core_reset();
    int errors_at_start;
    int k;

    // Mid-traffic
    errors_at_start = errors;
    repeat (6)
      void'(push_uop(density_uop("before reset", random_range(0, 3), ROWS_MAX, 50), COMPRESS));
    wait_writes(60);
    core_reset(24);
    registers_in_core_reset();
    void'(push_uop(after_reset_uop("after mid-traffic reset"), COMPRESS));
    wait_settled();
    wait_axi_idle();
    scripted_case("core reset in mid-traffic, access in the first cycle after", errors_at_start);

    // During a hold, in expand, so that the next micro-op shows CTRL kept
    errors_at_start = errors;
    repeat (4)
      void'(push_uop(density_uop("before reset in hold", random_range(0, 3), ROWS_MAX, 50), EXPAND));
    wait_writes(40);
    stall_all_left = 60;
    wait_cycles(12);
    core_reset(24);
    registers_in_core_reset();
    void'(push_uop(density_uop("after reset in hold", random_range(0, 3), 6, 50), EXPAND));
    wait_settled();
    wait_axi_idle();
    scripted_case("DR-8 core reset during a hold, CTRL kept", errors_at_start);

    // Carry pending in lane 0 at every row
    errors_at_start = errors;
    repeat (5)
      void'(push_uop(eight_then_full_uop("carry before reset"), COMPRESS));
    wait_writes(50);
    core_reset(10);
    void'(push_uop(after_reset_uop("after reset with a carry"), COMPRESS));
    wait_settled();
    scripted_case("DR-8 core reset with a compress carry pending", errors_at_start);

    // Carry pending and held
    errors_at_start = errors;
    repeat (4)
      void'(push_uop(eight_then_full_uop("held carry before reset"), COMPRESS));
    wait_writes(40);
    stall_all_left = 30;
    wait_cycles(8);
    core_reset(10);
    void'(push_uop(after_reset_uop("after reset with a held carry"), COMPRESS));
    wait_settled();
    wait_axi_idle();
    scripted_case("DR-8 DR-19 core reset during a hold with a carry pending", errors_at_start);

    // STATUS.ERR is in the csr domain and stays through a core reset
    axi_read_wait(8'h1C);
    core_reset(24);
    k = status_read("ERR kept through a core reset, BUSY and HOLD 0", 1);
    axi_log[k].want_core_reset = 1'b1;
    wait_axi_idle();
    status_read_wait("ERR cleared by a STATUS read in core reset", 0);

    counter_well_inside_reset(REG_OPS, "OPS");
    counter_well_inside_reset(REG_ROWS, "ROWS");
    counter_well_inside_reset(REG_HOLDS, "HOLDS");
    for (int phase = 0; phase < 2; phase++) begin
      counter_reset_edges(phase[0], 1'b0);
      counter_reset_edges(phase[0], 1'b1);
    end
  endtask

  // Counter write at edge 25 of a 60-cycle core reset and a read two csr
  // cycles later, with no micro-op in flight
  task automatic counter_well_inside_reset(logic [7:0] addr, string name);
    int errors_at_start;
    int low;

    wait_settled();
    wait_axi_idle();
    status_read_wait("", -1);
    errors_at_start = errors;
    core_reset_left = 60;
    while (core_rst_n)
      @(posedge core_clk);
    low = core_low;
    void'(axi_write(addr, 32'h0000_0100, 4'hF, "", 0, 0, 0, low + 24));
    void'(axi_read(addr, {name, " read well inside a core reset is refused"}, 0, 0, low + 28));
    while (!core_rst_n)
      @(posedge core_clk);
    wait_cycles(8);
    void'(status_read({name, " refusals in a core reset set ERR"}, 1));
    void'(axi_read(addr, {name, " keeps its reset value after the release"}));
    wait_axi_idle();
    scripted_case({name, " write well inside a core reset is refused"}, errors_at_start);
  endtask

  // Counter requests at the last edge performed and the first refused as the
  // core reset starts, and at the last refused and the first performed after
  // its release. Phase 1 starts the reset at a csr_clk edge. Reads and writes
  // take the two sides in turn.
  task automatic counter_reset_edges(bit phase, bit swap);
    int errors_at_start;
    int low;
    int high;

    wait_settled();
    wait_axi_idle();
    status_read_wait("", -1);
    errors_at_start = errors;
    while (csr_edge_next == phase)
      @(posedge core_clk);
    low = cycle + 1;
    core_reset_left = 30;
    if (swap) begin
      void'(axi_write(REG_ROWS, 32'h0000_0A00, 4'h3, "", 0, 0, 0, low));
      void'(axi_read(REG_OPS, "counter read from the core reset's third edge", 0, 0, low + 2));
    end
    else begin
      void'(axi_read(REG_OPS, "counter read before the core reset's third edge", 0, 0, low));
      void'(axi_write(REG_ROWS, 32'h0000_0A00, 4'h3, "", 0, 0, 0, low + 2));
    end
    while (core_rst_n)
      @(posedge core_clk);
    if (core_low != low)
      fail(-1, 0, 0, $sformatf("core reset started at %0d, expected %0d", core_low, low));
    while (!core_rst_n)
      @(posedge core_clk);
    high = core_high;
    if (swap) begin
      void'(axi_read(REG_HOLDS, "counter read before the release's fifth edge", 0, 0, high + 2));
      void'(axi_write(REG_HOLDS, 32'h0000_0030, 4'h1, "", 0, 0, 0, high + 4));
    end
    else begin
      void'(axi_write(REG_HOLDS, 32'h0000_0030, 4'h1, "", 0, 0, 0, high + 2));
      void'(axi_read(REG_HOLDS, "counter read from the release's fifth edge", 0, 0, high + 4));
    end
    void'(axi_read(REG_HOLDS, "HOLDS after the requests at the release", 0, 0, high + 12));
    void'(axi_read(REG_ROWS, "ROWS after the requests at the reset", 0, 0, high + 16));
    wait_axi_idle();
    scripted_case($sformatf("counter requests at the core reset's edges, phase %0d%s", phase,
                            swap ? ", swapped" : ""), errors_at_start);
  endtask

  // ==========================================================================
  // Test csr_reset
  // ==========================================================================
  task automatic test_csr_reset();
    int errors_at_start;
    int k;
    int first;

    errors_at_start = errors;
    repeat (3)
      k = push_uop(density_uop("expand across csr reset", random_range(0, 3), ROWS_MAX, 50), EXPAND);
    wait_accepted(k);
    uop_hold_off = 1'b1;

    // Responses pending when the reset arrives
    void'(axi_read(REG_CTRL, "", 0, 40));
    void'(axi_write(REG_OPS, 32'h0000_0100, 4'hF, "", 0, 0, 40));
    wait_cycles(12);
    csr_reset(12);
    uop_hold_off = 1'b0;

    // Offered during the reset, taken once the port accepts again
    first = axi_read(REG_CTRL);
    void'(axi_read(REG_OPS));
    repeat (3)
      void'(push_uop(density_uop("compress after csr reset", random_range(0, 3), ROWS_MAX, 50), COMPRESS));
    wait_settled();
    wait_axi_idle();
    $display("cycle %0d: first register read after csr reset taken at csr edge %0d after release",
             cycle, (axi_log[first].addr_edge - csr_high) / 2 + 1);
    scripted_case("csr reset in mid-traffic, core kept running, CTRL back to 0", errors_at_start);
  endtask

  // ==========================================================================
  // Test axi
  // ==========================================================================
  task automatic test_axi();
    logic [7:0] counters [$];
    logic [7:0] bad [$];
    int         errors_at_start;
    int         first;
    int         start;
    int         k;
    int         sweep [$];
    int         writes [$];

    // Reset values
    read_all_registers("register reads 0 after reset");
    wait_axi_idle();

    // CTRL keeps MODE only, by byte 0
    axi_write_wait(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
    axi_read_wait(REG_CTRL, "CTRL keeps MODE only");
    axi_write_wait(REG_CTRL, 32'h0000_0000, 4'hE);
    axi_read_wait(REG_CTRL, "CTRL kept when WSTRB leaves out byte 0");
    axi_write_wait(REG_CTRL, 32'h0000_0000, 4'h0);
    axi_read_wait(REG_CTRL, "CTRL kept with WSTRB 0");
    axi_write_wait(REG_CTRL, 32'hFFFF_FFFE, 4'h1);
    axi_read_wait(REG_CTRL, "CTRL cleared through byte 0");

    // STATUS write: SLVERR, nothing changed, ERR set
    errors_at_start = errors;
    axi_write_wait(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    scripted_case("STATUS write answered with SLVERR", errors_at_start);
    status_read_wait("STATUS write sets ERR and leaves BUSY and HOLD", 1);
    read_all_registers("registers unchanged by a STATUS write");
    wait_axi_idle();

    // Each source of SLVERR sets ERR, a STATUS read clears it
    axi_read_wait(8'h14);
    status_read_wait("ERR set by a read of an unmapped offset", 1);
    status_read_wait("ERR cleared by the STATUS read before", 0);
    axi_write_wait(8'h14, 32'hFFFF_FFFF, 4'hF);
    status_read_wait("ERR set by a write to an unmapped offset", 1);
    status_read_wait("ERR cleared after an unmapped write", 0);
    axi_write_wait(REG_STATUS, 32'h0000_0004, 4'h1);
    status_read_wait("ERR set by a write to STATUS", 1);
    status_read_wait("ERR cleared after a STATUS write", 0);
    axi_read_wait(8'h06);
    status_read_wait("ERR set by a read of a misaligned offset", 1);
    status_read_wait("ERR cleared after a misaligned read", 0);

    // OKAY accesses leave ERR as it is
    axi_write_wait(REG_OPS, 32'h0000_0000, 4'hF);
    axi_read_wait(REG_CTRL);
    status_read_wait("ERR stays 0 through OKAY accesses", 0);
    axi_write_wait(8'h30, 32'h0000_0000, 4'hF);
    axi_write_wait(REG_ROWS, 32'h0000_0000, 4'hF);
    axi_read_wait(REG_HOLDS);
    axi_read_wait(8'h30);
    axi_read_wait(REG_OPS);
    status_read_wait("ERR stays 1 through OKAY accesses and a second error", 1);
    status_read_wait("ERR cleared after OKAY accesses", 0);

    // STATUS read and a write at one edge
    status_meets_write(REG_STATUS, 1'b0, "STATUS read beside a STATUS write, ERR 0 before");
    status_meets_write(8'h44, 1'b1, "STATUS read beside an unmapped write, ERR 1 before");
    status_meets_write(REG_CTRL, 1'b1, "STATUS read beside a CTRL write, ERR 1 before");

    // Counters by whole words and by bytes
    axi_write_wait(REG_OPS, 32'h1234_5678, 4'hF);
    axi_read_wait(REG_OPS, "OPS written");
    axi_write_wait(REG_OPS, 32'hAABB_CCDD, 4'h5);
    axi_read_wait(REG_OPS, "OPS written by bytes 0 and 2");
    axi_write_wait(REG_ROWS, 32'h0102_0304, 4'hF);
    axi_write_wait(REG_ROWS, 32'hF0E0_D0C0, 4'hA);
    axi_read_wait(REG_ROWS, "ROWS written by bytes 1 and 3");
    axi_write_wait(REG_HOLDS, 32'h0000_0040, 4'hF);
    axi_write_wait(REG_HOLDS, 32'hFFFF_FFFF, 4'h1);
    axi_read_wait(REG_HOLDS, "HOLDS written by byte 0");

    // Every byte kept and every byte written, with ones
    counters = '{REG_OPS, REG_ROWS, REG_HOLDS};
    foreach (counters[i]) begin
      axi_write_wait(counters[i], 32'hFFFF_FFFF, 4'hF);
      axi_write_wait(counters[i], 32'h0000_0000, 4'h5);
      axi_read_wait(counters[i], "bytes 1 and 3 kept at ones");
      axi_write_wait(counters[i], 32'hFFFF_FFFF, 4'hF);
      axi_write_wait(counters[i], 32'h0000_0000, 4'hA);
      axi_read_wait(counters[i], "bytes 0 and 2 kept at ones");
      axi_write_wait(counters[i], 32'h0000_0000, 4'hF);
      axi_write_wait(counters[i], 32'hFFFF_FFFF, 4'h5);
      axi_write_wait(counters[i], 32'hFFFF_FFFF, 4'hA);
      axi_read_wait(counters[i], "every byte written with ones");
    end

    // Other offsets get SLVERR, read 0 and change nothing
    bad = '{8'h14, 8'h18, 8'h20, 8'h40, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0A, 8'h0F, 8'h11};
    foreach (bad[i]) begin
      void'(axi_read(bad[i], i == 0 ? "other offsets read 0 with SLVERR" : ""));
      void'(axi_write(bad[i], 32'hFFFF_FFFF, 4'hF));
    end
    wait_axi_idle();
    read_all_registers("registers unchanged by writes to other offsets");
    wait_axi_idle();

    // Address and data in either order, responses held while the next waits
    void'(axi_write(REG_OPS, 32'h0000_0000, 4'hF, "", 0, 2));
    void'(axi_write(REG_ROWS, 32'h0000_0000, 4'hF, "", 2, 0));
    void'(axi_write(REG_HOLDS, 32'h0000_0000, 4'hF, "", 0, 0, 4));
    void'(axi_write(REG_CTRL, 32'h0000_0000, 4'hF, "", 1, 1, 3));
    void'(axi_read(REG_OPS, "read response held while the next read waits", 0, 4));
    void'(axi_read(REG_ROWS, "write address after its data", 1));
    wait_axi_idle();

    // Read and write of one register at the same edge
    for (int offset = 0; offset < 3; offset++) begin
      start = cycle + 6;
      void'(axi_write(REG_CTRL, {31'd0, !ctrl_target}, 4'hF, "", 0, 0, 0, start));
      void'(axi_read(REG_CTRL, "", offset, 0, start));
      wait_axi_idle();
      start = cycle + 6;
      void'(axi_write(REG_OPS, 32'h0000_1000 + offset, 4'hF, "", 0, 0, 0, start));
      void'(axi_read(REG_OPS, "", offset, 0, start));
      wait_axi_idle();
    end
    axi_write_wait(REG_CTRL, 32'h0, 4'hF);

    // Counters near their wrap, then read and written while they count
    axi_write_wait(REG_OPS, 32'hFFFF_FFFE, 4'hF);
    axi_write_wait(REG_ROWS, 32'hFFFF_FFF0, 4'hF);
    axi_write_wait(REG_HOLDS, 32'hFFFF_FFFC, 4'hF);
    first = push_uop(density_uop("counting", random_range(0, 3), ROWS_MAX, 50), COMPRESS);
    repeat (14) begin
      int sew;
      sew = random_range(0, 3);
      void'(push_uop(density_uop("counting", sew, random_range(2, 16), 50), COMPRESS));
    end
    wait_accepted(first);
    wait_cycles(8);
    repeat (4) begin
      void'(axi_read(REG_OPS, "OPS read while it counts"));
      void'(axi_read(REG_ROWS, "ROWS read while it counts"));
      wait_cycles(random_range(6, 14));
    end
    void'(axi_write(REG_OPS, 32'h0000_0100, 4'hF));
    void'(axi_write(REG_ROWS, 32'h0000_2000, 4'hF));
    wait_cycles(random_range(8, 12));
    repeat (3) begin
      void'(axi_read(REG_OPS, "OPS written while it counts"));
      void'(axi_read(REG_ROWS, "ROWS written while it counts"));
      wait_cycles(random_range(6, 14));
    end
    void'(axi_read(REG_STATUS, "STATUS.BUSY while micro-ops run"));
    wait_axi_idle();

    // A stall while HOLDS is near its wrap
    stall_all_left = 14;
    void'(axi_read(REG_STATUS, "STATUS.HOLD during a write stall", 0, 0, cycle + 8));
    wait_axi_idle();
    wait_cycles(20);
    void'(axi_read(REG_HOLDS, "HOLDS counts the held cycles"));
    wait_settled();
    wait_axi_idle();

    // Micro-op offered around a CTRL write
    for (int offset = -3; offset <= 4; offset++) begin
      wait_cycles(6);
      start = cycle + 8;
      writes.push_back(axi_write(REG_CTRL, {31'd0, !ctrl_target}, 4'hF, "", 0, 0, 0, start));
      k = push_uop(density_uop("around a CTRL write", random_range(0, 3), 4, 50), COMPRESS);
      op_mode_any[k]   = 1'b1;
      op_not_before[k] = start + offset;
      sweep.push_back(k);
      wait_settled();
      wait_axi_idle();
    end
    foreach (sweep[i]) begin
      int write_at;
      write_at = axi_log[writes[i]].write_edge;
      $display("case micro-op accepted %0d edges after the CTRL write edge took the %s mode: %s",
               op_accept[sweep[i]] - write_at,
               op_accept[sweep[i]] > write_at ? "new" : "old",
               op_errors[sweep[i]] == 0 ? "passed" : "FAILED");
      if ((op_accept[sweep[i]] > write_at) != (plan[sweep[i]].mode == axi_log[writes[i]].data[0]))
        fail(sweep[i], 0, 0, "bench took the wrong mode for a micro-op around a CTRL write");
    end

    // ERR cleared by a csr reset
    axi_write_wait(8'h3C, 32'hFFFF_FFFF, 4'hF);
    csr_reset(12);
    status_read_wait("ERR cleared by a csr reset", 0);
  endtask

  // ==========================================================================
  // Tests virus_compress and virus_expand
  // ==========================================================================
  task automatic test_virus(bit mode);
    int first;
    int last;
    full_rate = 1'b1;
    void'(open_case($sformatf("power virus, %s, 16-row groups at SEW 8, 50%% masks", mode_name(mode))));
    for (int g = 0; g < 26; g++) begin
      last = push_uop(density_uop("virus", 0, ROWS_MAX, 50), mode);
      if (g == 2)
        first = last;
    end
    close_case();
    wait_row_read(first, 0);
    $display("FIGURE power_from_ns %0d", int'($realtime));
    wait_row_read(last, ROWS_MAX - 1);
    $display("FIGURE power_to_ns %0d", int'($realtime));
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  task automatic run_test();
    wait_startup();
    case (test_name)
      "compress":       test_compress();
      "expand":         test_expand();
      "back_to_back":   test_back_to_back();
      "write_stall":    test_write_stall();
      "group_stall":    test_group_stall();
      "lane_skew":      test_lane_skew();
      "source_pause":   test_source_pause();
      "core_reset":     test_core_reset();
      "csr_reset":      test_csr_reset();
      "axi":            test_axi();
      "virus_compress": test_virus(COMPRESS);
      "virus_expand":   test_virus(EXPAND);
      default: begin
        fail(-1, 0, 0, $sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
    finish_run();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "compress";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;

    // Both resets are low from the start, so edge 1 samples them low
    core_rst_n      = 1'b0;
    csr_rst_n       = 1'b0;
    core_reset_left = 10;
    core_low        = 1;
    core_released   = 1'b0;
    core_lows.push_back(1);
    csr_reset_left  = 10;
    csr_low         = 1;
    csr_released    = 1'b0;
    csr_lows.push_back(1);
    core_high       = -1;
    csr_high        = -1;

    rd_data         = '0;
    rd_data_valid   = '0;
    rd_mask         = '0;
    rd_mask_valid   = '0;
    wr_ready        = '0;
    uop_valid       = 1'b0;
    uop_data        = '0;
    s_axil_awaddr   = '0;
    s_axil_awvalid  = 1'b0;
    s_axil_wdata    = '0;
    s_axil_wstrb    = '0;
    s_axil_wvalid   = 1'b0;
    s_axil_bready   = 1'b0;
    s_axil_araddr   = '0;
    s_axil_arvalid  = 1'b0;
    s_axil_rready   = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;

    cycle           = 1;
    errors          = 0;
    reported        = 0;
    last_progress   = 0;
    total_rows      = 0;
    chain_start     = 0;
    eff_upto        = 0;
    next_uop        = 0;
    ops_accepted    = 0;
    ops_completed   = 0;
    ops_settled     = 0;
    current_case    = -1;
    full_rate       = 1'b0;
    random_valid    = 1'b0;
    random_ready    = 1'b0;
    stall_all_left  = 0;
    stall_last_min  = 1;
    stall_last_max  = 6;
    traffic_enabled = 1'b0;
    uop_hold_off    = 1'b0;
    axi_enabled     = 1'b0;
    axi_count       = 0;
    w_current       = -1;
    r_current       = -1;
    b_seen          = 1'b0;
    r_seen          = 1'b0;
    r_age_resp      = 0;
    ctrl_shadow     = 1'b0;
    ctrl_target     = 1'b0;
    ctrl_pending    = 0;
    uop_offer       = 1'b0;
    max_latency     = 0;
    bytes_checked   = 0;
    writes_seen     = 0;
    beat_gaps       = 0;
    strict_from     = NEVER;
    first_accept_after_reset = -1;
    last_done       = -1;
    for (int t = 0; t < LANES; t++) begin
      data_next[t]    = 0;
      mask_next[t]    = 0;
      data_offer[t]   = 1'b0;
      mask_offer[t]   = 1'b0;
      lane_stalled[t] = 1'b0;
      drain_due[t]    = NEVER;
      ready_pct[t]    = 100;
      valid_pct[t][0] = 100;
      valid_pct[t][1] = 100;
    end
    for (int c = 0; c < MAX_CYCLES; c++) begin
      any_stall[c]   = 1'b0;
      hold_window[c] = 1'b0;
      hold_sum[c]    = 0;
      done_pulse[c]  = 1'b0;
      all_offered[c] = 1'b0;
      for (int t = 0; t < LANES; t++)
        lane_stall_sum[t][c] = 0;
    end

    $display("test %s seed %0d period %0.3f ns staging depth %0d", test_name, seed, period_ns, STAGE_DEPTH);
    fork
      main_loop();
      run_test();
    join_none
  end

endmodule

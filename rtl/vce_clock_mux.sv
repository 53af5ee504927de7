// ============================================================================
// vce_clock_mux.sv: functional or test clock select
// ============================================================================

module vce_clock_mux (
  input  logic main_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic out_clk
);

  logic main_select;

  // ASAP7 has no clock multiplexer cell. The select is static in every mode,
  // so an AND-OR gate passes either clock without glitches.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_select),
    .Y (main_select)
  );

  AO22x1_ASAP7_75t_L u_clock_select (
    .A1 (main_clk),
    .A2 (main_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (out_clk)
  );

endmodule

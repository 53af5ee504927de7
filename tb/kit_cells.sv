// ============================================================================
// kit_cells.sv: behavioural models of kit cells named in the RTL
// ============================================================================

// Integrated clock gate: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Inverter
module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

// Two-wide AND-OR
module AO22x1_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

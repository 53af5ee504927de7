// ============================================================================
// formal_cells.v: kit cells of the RTL for the proofs
// ============================================================================

// The clock gate stays a box, and the model step turns it into enables
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule

module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// ======================================================================
// sg13g2_slgcp_1.v
// Clock gate cell model for netlist simulation
// ======================================================================

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // Transparent while CLK is low, as the Liberty statetable
  always @(*)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

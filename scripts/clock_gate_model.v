// Functional model of the kit's scan clock gate, which the Liberty-derived cell models leave out.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // The enable is taken while CLK is low and held while it is high.
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// LATCH CLOCK GATES
// The kit's Liberty gives these cells a state table and no function, so models read from Liberty
// leave them out. The latch is open while CLK is low and holds while it is high.
module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE
);

  reg open;

  always_latch if (!CLK) open <= GATE;

  assign GCLK = CLK & open;

endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg open;

  always_latch if (!CLK) open <= GATE | SCE;

  assign GCLK = CLK & open;

endmodule

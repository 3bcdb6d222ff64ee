// Clock gate cells for netlist simulation

// The enable passes a latch that is open while the clock is low, as the Liberty describes.
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE;
  input SCE;
  input CLK;
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable_latched;
  always @(CLK or GATE)
    if (!CLK)
      enable_latched <= GATE;
  assign GCLK = CLK & enable_latched;
endmodule

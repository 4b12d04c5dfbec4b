// Integrated clock gates, which read_liberty leaves out: the enable latch is open while
// CLK is low, so the gated clock follows CLK from the edge after GATE or SCE rises.

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

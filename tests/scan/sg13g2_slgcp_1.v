// Clock gate with test enable, scan model

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // Hold the enable while the clock is high
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

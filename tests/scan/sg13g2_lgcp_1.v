// Clock gate, scan model

module sg13g2_lgcp_1 (GCLK, GATE, CLK);

  output GCLK;
  input GATE;
  input CLK;

  reg enable;

  // Hold the enable while the clock is high
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule

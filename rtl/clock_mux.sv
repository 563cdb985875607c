// Glitch-tolerant clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk)
  );

endmodule

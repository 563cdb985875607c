// Line buffer SRAM, 256 words of 48 bits

module sram_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [47:0] bist_write_data
);

  // write whole words only, and use the recommended internal timing
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({48{1'b1}})
  );

endmodule

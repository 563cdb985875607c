// Laser code output registers

module las_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_half,
  input  logic        rst_half_n,

  // codes from the round and clamp stage
  input  logic [9:0]  code [3],
  input  logic        code_active,

  input  logic        out_en,
  input  logic        test_mode,
  input  logic [23:0] scan_out,

  output logic [9:0]  las_r,
  output logic [9:0]  las_g,
  output logic [9:0]  las_b,
  output logic        las_valid
);

  logic [9:0] transfer_code [3];
  logic       transfer_active;
  logic [9:0] code_red;
  logic [9:0] code_green;
  logic [9:0] code_blue;

  // Retime the codes one clk after the round and clamp stage
  // The round and clamp register changes on the clk edges where clk_half
  // rises, so clk_half takes the codes from this copy, which changes on the
  // other edges. Codes are forced to zero here while the lasers are disabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_active <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        transfer_code[c] <= '0;
      end
    end else begin
      transfer_active <= out_en && code_active;
      for (int c = 0; c < 3; c++) begin
        transfer_code[c] <= out_en ? code[c] : '0;
      end
    end
  end

  // Capture the codes on clk_half
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      code_red <= '0;
      code_green <= '0;
      code_blue <= '0;
      las_valid <= 1'b0;
    end else begin
      code_red <= transfer_code[0];
      code_green <= transfer_code[1];
      code_blue <= transfer_code[2];
      las_valid <= transfer_active;
    end
  end

  // Send the scan chain ends out on the upper code bits in test mode
  assign las_r = {test_mode ? scan_out[7:0] : code_red[9:2], code_red[1:0]};
  assign las_g = {test_mode ? scan_out[15:8] : code_green[9:2], code_green[1:0]};
  assign las_b = {test_mode ? scan_out[23:16] : code_blue[9:2], code_blue[1:0]};

endmodule

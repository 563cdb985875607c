// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // take the reset straight from the pin in test mode, so that no scan flop drives a reset during shift
  assign rst_n = test_mode ? arst_n : stage2;

endmodule

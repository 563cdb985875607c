// Catmull-Rom weight generator

module coef_gen (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               xy_sample,
  input  logic [5:0]         xy_tx,
  input  logic [5:0]         xy_ty,

  output logic signed [11:0] weight_x [4],
  output logic signed [11:0] weight_y [4]
);

  typedef logic [63:0][3:0][11:0] weight_table_t;

  // Round half away from zero, on a numerator over 512.
  function automatic int round_512(input int numerator);
    if (numerator < 0) begin
      return -((256 - numerator) / 512);
    end
    return (numerator + 256) / 512;
  endfunction

  // Build the weights for t = n / 64 at scale 1024
  function automatic weight_table_t build_table();
    weight_table_t table_value;
    int n;
    int tap0;
    int tap2;
    int tap3;
    for (n = 0; n < 64; n++) begin
      tap0 = round_512(-n * n * n + 128 * n * n - 4096 * n);
      tap2 = round_512(-3 * n * n * n + 256 * n * n + 4096 * n);
      tap3 = round_512(n * n * n - 64 * n * n);
      table_value[n][0] = 12'(tap0);
      table_value[n][1] = 12'(1024 - tap0 - tap2 - tap3);
      table_value[n][2] = 12'(tap2);
      table_value[n][3] = 12'(tap3);
    end
    return table_value;
  endfunction

  localparam weight_table_t WEIGHT_TABLE = build_table();

  // Register both weight sets at the window select stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        weight_x[k] <= '0;
        weight_y[k] <= '0;
      end
    end else if (xy_sample) begin
      for (int k = 0; k < 4; k++) begin
        weight_x[k] <= signed'(WEIGHT_TABLE[xy_tx][k]);
        weight_y[k] <= signed'(WEIGHT_TABLE[xy_ty][k]);
      end
    end
  end

endmodule

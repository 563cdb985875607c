// Catmull-Rom weight generator

module coef_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xy_sample,
  input  logic [5:0]  xy_tx,
  input  logic [5:0]  xy_ty,

  // horizontal weights at the window select stage
  output logic [6:0]  weight_x_outer [2],
  output logic [10:0] weight_x_inner [2],

  // vertical weights and their triples, one clock later for the lanes
  output logic [6:0]  weight_y_outer [2],
  output logic [10:0] weight_y_inner [2],
  output logic [8:0]  triple_y_outer [2],
  output logic [12:0] triple_y_inner [2]
);

  // Taps 0 and 3 are never positive and taps 1 and 2 never negative, so the
  // table holds magnitudes: outer[0] = -W0, outer[1] = -W3, inner[0] = W1,
  // inner[1] = W2.
  typedef struct packed {
    logic [1:0][6:0]  outer;
    logic [1:0][10:0] inner;
  } weight_set_t;

  typedef weight_set_t [63:0] weight_table_t;

  logic        vertical_strobe;
  weight_set_t weight_y_select;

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
      table_value[n] = {7'(-tap3), 7'(-tap0), 11'(tap2), 11'(1024 - tap0 - tap2 - tap3)};
    end
    return table_value;
  endfunction

  localparam weight_table_t WEIGHT_TABLE = build_table();

  // Register both weight sets at the window select stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_strobe <= 1'b0;
      weight_y_select <= '0;
      for (int k = 0; k < 2; k++) begin
        weight_x_outer[k] <= '0;
        weight_x_inner[k] <= '0;
      end
    end else begin
      vertical_strobe <= xy_sample;
      if (xy_sample) begin
        weight_y_select <= WEIGHT_TABLE[xy_ty];
        for (int k = 0; k < 2; k++) begin
          weight_x_outer[k] <= WEIGHT_TABLE[xy_tx].outer[k];
          weight_x_inner[k] <= WEIGHT_TABLE[xy_tx].inner[k];
        end
      end
    end
  end

  // Hold the vertical weights for both clocks of the lanes
  // The lanes multiply two pixel bits at a time, so each weight comes with
  // its triple.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        weight_y_outer[k] <= '0;
        weight_y_inner[k] <= '0;
        triple_y_outer[k] <= '0;
        triple_y_inner[k] <= '0;
      end
    end else if (vertical_strobe) begin
      for (int k = 0; k < 2; k++) begin
        weight_y_outer[k] <= weight_y_select.outer[k];
        weight_y_inner[k] <= weight_y_select.inner[k];
        triple_y_outer[k] <= 9'(weight_y_select.outer[k]) * 9'd3;
        triple_y_inner[k] <= 13'(weight_y_select.inner[k]) * 13'd3;
      end
    end
  end

endmodule

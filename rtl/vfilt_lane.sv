// Vertical filter lane

module vfilt_lane
  import pxr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // window select stage
  input  logic               issue_first,
  input  logic               issue_second,
  input  logic [23:0]        window [4][4],
  input  logic signed [11:0] weight_y [4],

  // column result, one clock after the products
  output logic               column_valid,
  output logic [1:0]         column_index,
  output logic signed [13:0] column_value [3]
);

  // Take column LANE in the first clock. With four lanes the second clock
  // retries the same column after a late window; with fewer lanes it carries
  // the columns that did not fit in the first clock.
  localparam int FIRST_COLUMN = LANE;
  localparam int SECOND_COLUMN = (LANES == 4) ? LANE : LANE + LANES;
  localparam bit HAS_SECOND = SECOND_COLUMN < 4;

  logic              issue;
  logic [1:0]        issue_column;
  logic              tap_valid;
  logic [1:0]        tap_column;
  logic [23:0]       tap_pixel [4];
  logic signed [11:0] tap_weight [4];
  logic              product_valid;
  logic [1:0]        product_column;
  logic signed [18:0] product [3][4];
  logic signed [19:0] column_sum [3];

  // Pick the column for this clock
  always_comb begin
    issue = issue_first || (HAS_SECOND && issue_second);
    issue_column = issue_first ? 2'(FIRST_COLUMN) : 2'(SECOND_COLUMN);
  end

  // Register the issued column and its weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_column <= '0;
      for (int j = 0; j < 4; j++) begin
        tap_pixel[j] <= '0;
        tap_weight[j] <= '0;
      end
    end else begin
      tap_valid <= issue;
      if (issue) begin
        tap_column <= issue_column;
        for (int j = 0; j < 4; j++) begin
          tap_pixel[j] <= window[j][issue_column];
          tap_weight[j] <= weight_y[j];
        end
      end
    end
  end

  // Multiply each tap in every color
  // A product is at most 1024 * 255 and at least -76 * 255, so 19 bits hold it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_column <= '0;
      for (int c = 0; c < 3; c++) begin
        for (int j = 0; j < 4; j++) begin
          product[c][j] <= '0;
        end
      end
    end else begin
      product_valid <= tap_valid;
      if (tap_valid) begin
        product_column <= tap_column;
        for (int c = 0; c < 3; c++) begin
          for (int j = 0; j < 4; j++) begin
            product[c][j] <= 19'(tap_weight[j] * signed'({1'b0, tap_pixel[j][23 - 8 * c -: 8]}));
          end
        end
      end
    end
  end

  // Sum the taps and round to 14 bits
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_sum[c] = 20'(product[c][0]) + 20'(product[c][1]) + 20'(product[c][2]) + 20'(product[c][3]);
      column_value[c] = 14'((column_sum[c] + 20'sd32) >>> 6);
    end
  end

  assign column_valid = product_valid;
  assign column_index = product_column;

endmodule

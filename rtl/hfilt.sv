// Horizontal filter and code rounding

module hfilt
  import pxr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // window select stage
  input  logic               sample_strobe,
  input  logic               sample_active,
  input  logic signed [11:0] weight_x [4],

  // vertical lanes
  input  logic               lane_valid [LANES],
  input  logic [1:0]         lane_column [LANES],
  input  logic signed [13:0] lane_value [LANES][3],

  // codes, at the round and clamp stage
  output logic [9:0]         code [3],
  output logic               code_active
);

  logic [6:0]         stage_strobe;
  logic signed [11:0] held_weight [4];
  logic               held_active;
  logic signed [11:0] column_weight [4];
  logic               column_active;
  logic signed [13:0] column_value [4][3];
  logic signed [23:0] product [3][4];
  logic               product_active;
  logic signed [24:0] pair_sum [3][2];
  logic               pair_active;
  logic signed [24:0] total [3];
  logic               total_active;
  logic signed [24:0] rounded [3];

  // Time the stages from the window select strobe
  // Bit k is high in the (k + 1)th clock after the window select stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_strobe <= '0;
    end else begin
      stage_strobe <= {stage_strobe[5:0], sample_strobe};
    end
  end

  // Carry the horizontal weights to the horizontal multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_active <= 1'b0;
      column_active <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        held_weight[k] <= '0;
        column_weight[k] <= '0;
      end
    end else begin
      if (sample_strobe) begin
        held_active <= sample_active;
        held_weight <= weight_x;
      end
      if (stage_strobe[1]) begin
        column_active <= held_active;
        column_weight <= held_weight;
      end
    end
  end

  // Collect the column results from their lanes
  // Column k only ever comes from lane k mod LANES.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 3; c++) begin
          column_value[k][c] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_valid[k % LANES] && lane_column[k % LANES] == 2'(k)) begin
          column_value[k] <= lane_value[k % LANES];
        end
      end
    end
  end

  // Multiply each column in every color
  // The products stay within 4590 * 1024, so 24 bits hold them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 4; k++) begin
          product[c][k] <= '0;
        end
      end
    end else if (stage_strobe[3]) begin
      product_active <= column_active;
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 4; k++) begin
          product[c][k] <= 24'(column_weight[k] * column_value[k][c]);
        end
      end
    end
  end

  // Add the products in pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        pair_sum[c][0] <= '0;
        pair_sum[c][1] <= '0;
      end
    end else if (stage_strobe[4]) begin
      pair_active <= product_active;
      for (int c = 0; c < 3; c++) begin
        pair_sum[c][0] <= 25'(product[c][0]) + 25'(product[c][1]);
        pair_sum[c][1] <= 25'(product[c][2]) + 25'(product[c][3]);
      end
    end
  end

  // Add the pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_active <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        total[c] <= '0;
      end
    end else if (stage_strobe[5]) begin
      total_active <= pair_active;
      for (int c = 0; c < 3; c++) begin
        total[c] <= pair_sum[c][0] + pair_sum[c][1];
      end
    end
  end

  // Round the totals
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] = (total[c] + 25'sd2048) >>> 12;
    end
  end

  // Clamp to the 10-bit code, zero for inactive samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_active <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        code[c] <= '0;
      end
    end else if (stage_strobe[6]) begin
      code_active <= total_active;
      for (int c = 0; c < 3; c++) begin
        if (!total_active || rounded[c] < 0) begin
          code[c] <= '0;
        end else if (rounded[c] > 1023) begin
          code[c] <= 10'd1023;
        end else begin
          code[c] <= rounded[c][9:0];
        end
      end
    end
  end

endmodule

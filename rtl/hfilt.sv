// Horizontal filter and code rounding

module hfilt (
  input  logic        clk,
  input  logic        rst_n,

  // window select stage
  input  logic        sample_strobe,
  input  logic        sample_active,
  input  logic [6:0]  weight_outer [2],
  input  logic [10:0] weight_inner [2],

  // column values offset by 510, from lane 0 for columns 0 and 3 and from
  // lane 1 for columns 1 and 2
  input  logic [12:0] outer_value [3],
  input  logic [12:0] inner_value [3],

  // codes, at the round and clamp stage
  output logic [9:0]  code [3],
  output logic        code_active
);

  logic [6:0]         stage_strobe;
  logic [6:0]         stage_active;
  logic [6:0]         held_outer [2];
  logic [10:0]        held_inner [2];
  logic [6:0]         next_outer_weight;
  logic [10:0]        next_inner_weight;
  logic [6:0]         outer_weight;
  logic [10:0]        inner_weight;
  logic [8:0]         outer_triple;
  logic [12:0]        inner_triple;
  logic [19:0]        outer_product [3];
  logic [23:0]        inner_product [3];
  logic signed [23:0] pair_sum [3];
  logic signed [23:0] total [3];
  logic signed [11:0] rounded [3];

  // Multiply a column value by a weight, two value bits per row.
  function automatic logic [23:0] times(input logic [12:0] value, input logic [10:0] weight,
                                        input logic [12:0] triple);
    logic [23:0] product;
    product = '0;
    for (int i = 0; i < 7; i++) begin
      logic [12:0] row;
      case (2'(value >> (2 * i)))
        2'd0:    row = '0;
        2'd1:    row = 13'(weight);
        2'd2:    row = 13'(weight) << 1;
        default: row = triple;
      endcase
      product = product + (24'(row) << (2 * i));
    end
    return product;
  endfunction

  // Time the stages from the window select strobe
  // Bit k is high in the (k + 1)th clock after the window select stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_strobe <= '0;
      stage_active <= '0;
    end else begin
      stage_strobe <= {stage_strobe[5:0], sample_strobe};
      stage_active <= {stage_active[5:0], sample_strobe && sample_active};
    end
  end

  // Hold the horizontal weights until the second multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        held_outer[k] <= '0;
        held_inner[k] <= '0;
      end
    end else if (stage_strobe[0]) begin
      held_outer <= weight_outer;
      held_inner <= weight_inner;
    end
  end

  // Give the multipliers columns 0 and 1, then columns 3 and 2
  // Each weight comes with its triple, for two value bits per row.
  always_comb begin
    next_outer_weight = stage_strobe[1] ? held_outer[0] : held_outer[1];
    next_inner_weight = stage_strobe[1] ? held_inner[0] : held_inner[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_weight <= '0;
      inner_weight <= '0;
      outer_triple <= '0;
      inner_triple <= '0;
    end else begin
      outer_weight <= next_outer_weight;
      inner_weight <= next_inner_weight;
      outer_triple <= 9'(next_outer_weight) * 9'd3;
      inner_triple <= 13'(next_inner_weight) * 13'd3;
    end
  end

  // Multiply one outer and one inner column in every color
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        outer_product[c] <= '0;
        inner_product[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        outer_product[c] <= 20'(times(outer_value[c], 11'(outer_weight), 13'(outer_triple)));
        inner_product[c] <= times(inner_value[c], inner_weight, inner_triple);
      end
    end
  end

  // Subtract the outer product from the inner one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        pair_sum[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        pair_sum[c] <= signed'(inner_product[c]) - signed'(24'(outer_product[c]));
      end
    end
  end

  // Add the two pair sums of a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        total[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        total[c] <= stage_strobe[4] ? pair_sum[c] : total[c] + pair_sum[c];
      end
    end
  end

  // Round the totals
  // The offset of 510 on every column adds 510 * 1024 to the total. Less the
  // rounding constant of 2048 that is exactly 127 * 4096, so it is taken off
  // after the shift.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] = 12'(total[c] >>> 12) - 12'sd127;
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
      code_active <= stage_active[6];
      for (int c = 0; c < 3; c++) begin
        if (!stage_active[6] || rounded[c] < 0) begin
          code[c] <= '0;
        end else if (rounded[c] > 12'sd1023) begin
          code[c] <= 10'd1023;
        end else begin
          code[c] <= rounded[c][9:0];
        end
      end
    end
  end

endmodule

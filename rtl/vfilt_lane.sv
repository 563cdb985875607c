// Vertical filter lane

module vfilt_lane
  import pxr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // window select stage
  input  logic        sample_strobe,
  input  logic [23:0] window [4][4],

  // vertical weights and their triples, taps 0 and 3 as magnitudes
  input  logic [6:0]  weight_outer [2],
  input  logic [10:0] weight_inner [2],
  input  logic [8:0]  triple_outer [2],
  input  logic [12:0] triple_inner [2],

  // value of the lane whose column this lane passes on in the second clock
  input  logic [12:0] relay_value [3],

  // column value V' + 510 of each color
  output logic [12:0] column_value [3]
);

  // Take column LANE in the first clock of the pulse slot. Where a lane has
  // a second column, it is the one on the other side of the window, so that
  // the horizontal filter meets one outer and one inner column per clock.
  // A lane with one column multiplies it straight from the window register
  // in the second clock, which with four lanes follows any second select.
  localparam int FIRST_COLUMN = LANE;
  localparam int SECOND_COLUMN = (LANE < 4 - LANES) ? 3 - LANE : LANE;
  localparam bit DIRECT = FIRST_COLUMN == SECOND_COLUMN;

  // The horizontal filter reads lanes 0 and 1 only. Where either has a
  // single column, it takes the value of lane 3 - LANE in the second clock.
  localparam bit RELAY = DIRECT && LANE < 2;

  // The offset keeps V' + 510 positive, since the outer products never sum
  // to more than 255 * 128: 510 * 64 + 32 = 32672.
  localparam logic [19:0] VALUE_OFFSET = 20'd32672;

  logic [23:0] tap_pixel [4];
  logic [7:0]  tap_color [3][4];
  logic [17:0] inner_product [3][2];
  logic [14:0] outer_product [3][2];
  logic [2:0]  strobe_delay;

  // Multiply a pixel by a weight, two pixel bits per row.
  function automatic logic [17:0] times(input logic [7:0] pixel, input logic [10:0] weight,
                                        input logic [12:0] triple);
    logic [17:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      logic [12:0] row;
      case (pixel[2 * i +: 2])
        2'd0:    row = '0;
        2'd1:    row = 13'(weight);
        2'd2:    row = 13'(weight) << 1;
        default: row = triple;
      endcase
      product = product + (18'(row) << (2 * i));
    end
    return product;
  endfunction

  // Take the column for this clock
  if (DIRECT) begin : g_direct
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        tap_pixel[j] = window[j][FIRST_COLUMN];
      end
    end
  end else begin : g_tap
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < 4; j++) begin
          tap_pixel[j] <= '0;
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          tap_pixel[j] <= sample_strobe ? window[j][FIRST_COLUMN] : window[j][SECOND_COLUMN];
        end
      end
    end
  end

  // Split the taps by color
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 4; j++) begin
        tap_color[c][j] = tap_pixel[j][23 - 8 * c -: 8];
      end
    end
  end

  // Multiply the taps
  // Taps 0 and 3 give at most 255 * 76, so 15 bits hold their products.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 2; k++) begin
          inner_product[c][k] <= '0;
          outer_product[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        inner_product[c][0] <= times(tap_color[c][1], weight_inner[0], triple_inner[0]);
        inner_product[c][1] <= times(tap_color[c][2], weight_inner[1], triple_inner[1]);
        outer_product[c][0] <= 15'(times(tap_color[c][0], 11'(weight_outer[0]), 13'(triple_outer[0])));
        outer_product[c][1] <= 15'(times(tap_color[c][3], 11'(weight_outer[1]), 13'(triple_outer[1])));
      end
    end
  end

  // Time the second clock of the horizontal filter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[1:0], sample_strobe};
    end
  end

  // Round to V' and add the offset, or take the relayed value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        column_value[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (RELAY && strobe_delay[2]) begin
          column_value[c] <= relay_value[c];
        end else begin
          column_value[c] <= 13'((20'(inner_product[c][0]) + 20'(inner_product[c][1]) + VALUE_OFFSET
                                   - 20'(outer_product[c][0]) - 20'(outer_product[c][1])) >> 6);
        end
      end
    end
  end

endmodule

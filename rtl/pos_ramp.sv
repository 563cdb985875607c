// Slow-axis ramp

module pos_ramp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_start,
  input  logic               line_done,
  input  logic [8:0]         line_done_index,
  input  logic [6:0]         frame_lag,
  output logic signed [9:0]  row,
  output logic [5:0]         row_fraction,
  output logic               y_active,
  output logic [15:0]        line_period
);

  localparam logic [8:0] LAST_LINE = 9'd479;
  localparam logic signed [31:0] FIRST_ROW_EDGE = -32'sd2097152;
  localparam logic signed [31:0] LAST_ROW_EDGE = 32'sd2011168768;

  logic signed [31:0] row_position;
  logic [15:0] line_count;
  logic [8:0]  line_index;
  logic        line_seen;
  logic        consecutive;
  logic        vstep_start;
  logic        vstep_finish;
  logic [15:0] quotient;
  logic [15:0] vstep;
  logic        frame_over;
  logic signed [31:0] line_first;
  logic signed [9:0]  row_ceiling;
  logic signed [9:0]  row_held;
  logic [8:0]  advance_low;
  logic [8:0]  advance_plain;
  logic [8:0]  advance_carried;
  logic [15:0] position_up;
  (* keep *) logic low_carry;
  (* keep *) logic plain_carry;
  (* keep *) logic carried_carry;
  (* keep *) logic middle_carry;
  logic signed [31:0] advanced;
  logic        fraction_carry;
  logic signed [9:0]  row_now;
  logic        reaches_ceiling;

  // count cycles since the last line event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (line_done) begin
      line_count <= 16'd1;
    end else if (line_count != 16'hFFFF) begin
      line_count <= line_count + 16'd1;
    end
  end

  // measure the period between consecutive lines
  assign consecutive = line_seen && line_done_index == line_index + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_index <= LAST_LINE;
      line_seen <= 1'b0;
      line_period <= '0;
      vstep_start <= 1'b0;
    end else begin
      vstep_start <= line_done && consecutive;
      if (line_done) begin
        line_index <= line_done_index;
        line_seen <= 1'b1;
        if (consecutive) begin
          line_period <= line_count;
        end
      end
    end
  end

  // divide 2^23 by the line period
  pos_divider #(
    .DIVISOR_WIDTH  (16),
    .QUOTIENT_WIDTH (16),
    .DIVIDEND_LOG2  (23)
  ) u_vstep_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (vstep_start),
    .divisor  (line_period),
    .finish   (vstep_finish),
    .quotient (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vstep <= '0;
    end else if (vstep_finish) begin
      vstep <= quotient;
    end
  end

  // advance in blocks of eight bits, each formed with and without a carry in and picked by the carry below it
  // The block carries are kept as nets, because synthesis for area otherwise merges the blocks back into one long ripple chain.
  assign advance_low = {1'b0, row_position[7:0]} + {1'b0, vstep[7:0]};
  assign advance_plain = {1'b0, row_position[15:8]} + {1'b0, vstep[15:8]};
  assign advance_carried = {1'b0, row_position[15:8]} + {1'b0, vstep[15:8]} + 9'd1;
  assign position_up = row_position[31:16] + 16'd1;
  assign low_carry = advance_low[8];
  assign plain_carry = advance_plain[8];
  assign carried_carry = advance_carried[8];
  assign middle_carry = low_carry ? carried_carry : plain_carry;
  assign advanced = {middle_carry ? position_up : row_position[31:16], low_carry ? advance_carried[7:0] : advance_plain[7:0], advance_low[7:0]};
  assign fraction_carry = middle_carry && row_position[21:16] == 6'h3F;

  // restart the ramp at each line event, hold it below the next unfinished row
  // The hold limit ((k - 1) << 22) - 1 is kept as whole rows, and the step reaches it only through the carry out of the row fraction.
  assign line_first = $signed({1'b0, line_done_index, 22'b0}) - 32'sd8388608 - $signed({9'b0, frame_lag, 16'b0});


  assign row_now = row_position[31:22];
  assign reaches_ceiling = row_now >= row_ceiling || (row_now == row_held && fraction_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ceiling <= 10'sd478;
      row_held <= 10'sd477;
    end else if (line_done) begin
      row_ceiling <= $signed({1'b0, line_done_index}) - 10'sd1;
      row_held <= $signed({1'b0, line_done_index}) - 10'sd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_position <= LAST_ROW_EDGE;
    end else if (line_done) begin
      row_position <= line_first;
    end else if (sample_start && row_position < LAST_ROW_EDGE) begin
      if (line_index != LAST_LINE && reaches_ceiling) begin
        row_position <= {row_held, 22'h3FFFFF};
      end else begin
        row_position <= advanced;
      end
    end
  end

  // end the frame's output at row 479.5 until the next line 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_over <= 1'b1;
    end else if (line_done && line_done_index == 9'd0) begin
      frame_over <= 1'b0;
    end else if (row_position >= LAST_ROW_EDGE) begin
      frame_over <= 1'b1;
    end
  end

  assign row = row_position[31:22];
  assign row_fraction = row_position[21:16];
  assign y_active = !frame_over && row_position >= FIRST_ROW_EDGE && row_position < LAST_ROW_EDGE;

endmodule

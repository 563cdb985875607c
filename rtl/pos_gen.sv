// Position generator

module pos_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pulse_phase,
  input  logic               mir_sync,
  input  logic               frame_start,
  input  logic               line_done,
  input  logic [8:0]         line_done_index,
  input  logic [9:0]         amplitude,
  input  logic [9:0]         centre,
  input  logic [15:0]        phase_offset,
  input  logic [6:0]         frame_lag,
  output logic               xy_sample,
  output logic               xy_active,
  output logic               xy_reverse,
  output logic signed [10:0] xy_column,
  output logic [5:0]         xy_tx,
  output logic signed [9:0]  xy_row,
  output logic [5:0]         xy_ty,
  output logic               xy_line_end,
  output logic               locked,
  output logic [15:0]        mirror_period,
  output logic [15:0]        line_period
);

  import pxr_pkg::*;

  localparam logic [17:0] RESET_LEFT = 18'd24822;
  localparam logic [17:0] RESET_RIGHT = 18'd106249;
  localparam logic signed [28:0] LEFT_TAP = -29'sd32768;
  localparam logic signed [28:0] RIGHT_TAP = 29'sd55541760;
  localparam logic signed [12:0] COLUMN_MAX = 13'sd1023;
  localparam logic signed [12:0] COLUMN_MIN = -13'sd1024;

  logic        sample_start;
  logic [31:0] phase_acc;
  logic        crossed;
  logic signed [9:0] row;
  logic [5:0]  row_fraction;
  logic        y_active;

  // geometry
  logic        load_armed;
  logic        load;
  logic [5:0]  load_delay;
  logic [9:0]  amplitude_shadow;
  logic [9:0]  centre_shadow;
  logic [15:0] offset_shadow;
  logic [6:0]  lag_shadow;
  logic [17:0] left_shadow;
  logic [17:0] right_shadow;
  logic [17:0] left_use;
  logic [17:0] right_use;
  logic [9:0]  amplitude_use;
  logic [9:0]  centre_use;

  // window search
  logic [9:0]  amplitude_operand;
  logic [9:0]  centre_operand;
  logic        probe_issue;
  logic [16:0] probe_index;
  logic        probe_right;
  logic        probe_reached;
  logic [16:0] left_result;
  logic [16:0] right_result;
  logic        window_done;

  // window compare
  logic [31:0] theta_left;
  logic [31:0] theta_right;
  logic [31:0] reflect_left;
  logic [31:0] reflect_right;
  logic        in_window;
  logic        past_end;
  logic        past_last;

  // pipeline
  logic [31:0] phase_q;
  logic [6:1]  sample_stage;
  logic [5:1]  probe_stage;
  logic [6:1]  reverse_stage;
  logic [6:1]  window_stage;
  logic [6:1]  line_end_stage;
  logic [7:0]  index1;
  logic [9:0]  fraction1;
  logic signed [17:0] table_level;
  logic signed [11:0] table_slope;
  logic signed [17:0] level2;
  logic signed [11:0] slope2;
  logic [9:0]  fraction2;
  logic signed [17:0] level3;
  logic signed [22:0] product3;
  logic signed [17:0] cosine4;
  logic [9:0]  amplitude4;
  logic signed [23:0] low5;
  logic signed [23:0] high5;
  logic signed [27:0] scaled6;
  logic [9:0]  centre6;
  logic signed [28:0] tap_full;
  logic signed [18:0] tap;
  logic signed [12:0] column_full;
  logic signed [10:0] column;

  assign sample_start = !pulse_phase;

  // mirror phase and lock
  pos_mirror u_mirror (
    .clk           (clk),
    .rst_n         (rst_n),
    .mir_sync      (mir_sync),
    .sample_start  (sample_start),
    .phase_acc     (phase_acc),
    .crossed       (crossed),
    .locked        (locked),
    .mirror_period (mirror_period)
  );

  // slow axis
  pos_ramp u_ramp (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_start    (sample_start),
    .line_done       (line_done),
    .line_done_index (line_done_index),
    .frame_lag       (lag_shadow),
    .row             (row),
    .row_fraction    (row_fraction),
    .y_active        (y_active),
    .line_period     (line_period)
  );

  // line window of the pending geometry
  pos_arcsine u_arcsine (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_start      (sample_start),
    .amplitude         (amplitude),
    .centre            (centre),
    .probe_reached     (probe_reached),
    .amplitude_operand (amplitude_operand),
    .centre_operand    (centre_operand),
    .probe_issue       (probe_issue),
    .probe_index       (probe_index),
    .probe_right       (probe_right),
    .left_result       (left_result),
    .right_result      (right_result),
    .done              (window_done)
  );

  // arm the shadow load at frame start, load in the cycle after the next turnaround
  assign load = crossed && load_armed && window_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_armed <= 1'b0;
      load_delay <= '0;
    end else begin
      load_armed <= (load_armed && !load) || frame_start;
      load_delay <= {load_delay[4:0], load};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_shadow <= 10'(AMPLITUDE_RESET);
      centre_shadow <= 10'(CENTRE_RESET);
      offset_shadow <= PHASE_OFFSET_RESET;
      lag_shadow <= 7'(FRAME_LAG_RESET);
      left_shadow <= RESET_LEFT;
      right_shadow <= RESET_RIGHT;
    end else if (load) begin
      amplitude_shadow <= amplitude_operand;
      centre_shadow <= centre_operand;
      offset_shadow <= phase_offset;
      lag_shadow <= frame_lag;
      left_shadow <= {1'b0, left_result} + 18'd1;
      right_shadow <= {1'b0, right_result} + 18'd1;
    end
  end

  // move each shadow into use when the first sample after the load reaches its stage
  // The sample started at the turnaround edge still carries the old offset, so it keeps the old geometry in every stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_use <= RESET_LEFT;
      right_use <= RESET_RIGHT;
      amplitude_use <= 10'(AMPLITUDE_RESET);
      centre_use <= 10'(CENTRE_RESET);
    end else begin
      if (load_delay[0]) begin
        left_use <= left_shadow;
        right_use <= right_shadow;
      end
      if (load_delay[3]) begin
        amplitude_use <= amplitude_shadow;
      end
      if (load_delay[5]) begin
        centre_use <= centre_shadow;
      end
    end
  end

  // stage 0, phase register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (sample_start) begin
      phase_q <= phase_acc + {{6{offset_shadow[15]}}, offset_shadow, 10'b0};
    end
  end

  // test the phase against the line window
  assign theta_left = {left_use, 14'b0};
  assign theta_right = {right_use, 14'b0};
  assign reflect_left = -theta_left;
  assign reflect_right = -theta_right;
  assign in_window = (phase_q >= theta_left && phase_q < theta_right)
                  || (phase_q > reflect_right && phase_q <= reflect_left);
  assign past_end = phase_q[31] ? phase_q > reflect_left : phase_q >= theta_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_last <= 1'b0;
    end else if (pulse_phase) begin
      past_last <= past_end;
    end
  end

  // stage 1, sine index and fraction
  // Window probes use the sample start edges, where phase_q has already been taken by stage 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index1 <= '0;
      fraction1 <= '0;
      sample_stage[1] <= 1'b0;
      probe_stage[1] <= 1'b0;
      reverse_stage[1] <= 1'b0;
      window_stage[1] <= 1'b0;
      line_end_stage[1] <= 1'b0;
    end else begin
      if (probe_issue) begin
        {index1, fraction1} <= {1'b0, probe_index};
      end else begin
        {index1, fraction1} <= phase_q[31:14];
      end
      sample_stage[1] <= pulse_phase;
      probe_stage[1] <= probe_issue;
      reverse_stage[1] <= phase_q[31];
      window_stage[1] <= in_window;
      line_end_stage[1] <= past_end && !past_last;
    end
  end

  // carry the sample flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage[6:2] <= '0;
      probe_stage[5:2] <= '0;
      reverse_stage[6:2] <= '0;
      window_stage[6:2] <= '0;
      line_end_stage[6:2] <= '0;
    end else begin
      sample_stage[6:2] <= sample_stage[5:1];
      probe_stage[5:2] <= probe_stage[4:1];
      reverse_stage[6:2] <= reverse_stage[5:1];
      window_stage[6:2] <= window_stage[5:1];
      line_end_stage[6:2] <= line_end_stage[5:1];
    end
  end

  // stage 2, table read, negated in the second half period
  cos_table u_table (
    .index (index1[6:0]),
    .level (table_level),
    .slope (table_slope)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2 <= '0;
      slope2 <= '0;
      fraction2 <= '0;
    end else begin
      level2 <= index1[7] ? -table_level : table_level;
      slope2 <= index1[7] ? -table_slope : table_slope;
      fraction2 <= fraction1;
    end
  end

  // stage 3, interpolation multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level3 <= '0;
      product3 <= '0;
    end else begin
      level3 <= level2;
      product3 <= 23'(slope2 * $signed({1'b0, fraction2}));
    end
  end

  // stage 4, add, and pick the amplitude for the probe or the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine4 <= '0;
      amplitude4 <= '0;
    end else begin
      cosine4 <= level3 + 18'(product3 >>> 10);
      amplitude4 <= probe_stage[3] ? amplitude_operand : amplitude_use;
    end
  end

  // stage 5, amplitude multiply in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low5 <= '0;
      high5 <= '0;
    end else begin
      low5 <= 24'(cosine4 * $signed({1'b0, amplitude4[4:0]}));
      high5 <= 24'(cosine4 * $signed({1'b0, amplitude4[9:5]}));
    end
  end

  // stage 6, sum the halves, and pick the centre less one pixel
  // (C << 16) - 32768 equals ((C - 1) << 16) + 32768, so the tap coordinate then takes a single subtraction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled6 <= '0;
      centre6 <= '0;
    end else begin
      scaled6 <= (28'(high5) <<< 5) + 28'(low5);
      centre6 <= (probe_stage[5] ? centre_operand : centre_use) - 10'd1;
    end
  end

  // form the tap coordinate, x less half a pixel
  assign tap_full = $signed({3'b0, centre6, 16'h8000}) - 29'(scaled6);
  assign tap = tap_full[28:10];
  assign column_full = tap[18:6];

  always_comb begin
    if (column_full > COLUMN_MAX) begin
      column = 11'(COLUMN_MAX);
    end else if (column_full < COLUMN_MIN) begin
      column = 11'(COLUMN_MIN);
    end else begin
      column = column_full[10:0];
    end
  end

  // report the probe's side of its threshold to the window search
  assign probe_reached = probe_right ? tap_full >= RIGHT_TAP : tap_full >= LEFT_TAP;

  // stage 7, x and y
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xy_sample <= 1'b0;
      xy_active <= 1'b0;
      xy_reverse <= 1'b0;
      xy_column <= '0;
      xy_tx <= '0;
      xy_row <= '0;
      xy_ty <= '0;
      xy_line_end <= 1'b0;
    end else begin
      xy_sample <= sample_stage[6];
      if (sample_stage[6]) begin
        xy_active <= window_stage[6] && y_active && locked;
        xy_reverse <= reverse_stage[6];
        xy_column <= column;
        xy_tx <= tap[5:0];
        xy_row <= row;
        xy_ty <= row_fraction;
        xy_line_end <= line_end_stage[6];
      end
    end
  end

endmodule

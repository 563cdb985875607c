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
  localparam logic signed [13:0] LEFT_TAP = -14'sd1;
  localparam logic signed [13:0] RIGHT_TAP = 14'sd1695;
  localparam logic [15:0] TAP_FRACTION = 16'h800A;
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
  logic [4:0]  load_delay;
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
  logic [9:0]  centre_probe;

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
  logic [4:1]  probe_stage;
  logic [6:1]  reverse_stage;
  logic [6:1]  window_stage;
  logic [6:1]  line_end_stage;
  logic [17:0] sine_phase;
  logic signed [17:0] table_level;
  logic [10:0] table_drop;
  logic signed [17:0] level1;
  logic [10:0] drop1;
  logic [9:0]  fraction1;
  logic        negate1;
  logic signed [17:0] level2;
  logic [15:0] low2;
  logic [15:0] high2;
  logic        negate2;
  logic [20:0] interpolation;
  logic signed [17:0] level3;
  logic [10:0] drop3;
  logic        exact3;
  logic        negate3;
  logic signed [17:0] cosine4;
  logic [9:0]  amplitude4;
  logic [9:0]  centre_pick;
  logic [10:0][28:0] rows;
  logic [28:0] sum5;
  logic [28:0] carry5;
  logic [6:0]  tap_low;
  logic [5:0]  tx6;
  logic        carry6;
  logic [12:0] column_base6;
  logic [12:0] column_next6;
  logic signed [12:0] column_full;
  logic signed [13:0] tap_high;
  logic signed [10:0] column;

  // add three words into a sum word and a carry word
  function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // reduce eleven words to two, three at a time, oldest first
  // Taking the words in order of creation gives a tree five compressors deep.
  function automatic logic [57:0] reduce(input logic [10:0][28:0] words_in);
    logic [28:0][28:0] words;
    words[10:0] = words_in;
    words[28:11] = '0;
    for (int k = 0; k < 9; k++) begin
      {words[12 + 2 * k], words[11 + 2 * k]} = compress(words[3 * k], words[3 * k + 1], words[3 * k + 2]);
    end
    return {words[28], words[27]};
  endfunction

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
      load_delay <= {load_delay[3:0], load};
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
  // The centre is kept less one pixel, since (C << 16) - 32768 equals ((C - 1) << 16) + 32768.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_use <= RESET_LEFT;
      right_use <= RESET_RIGHT;
      amplitude_use <= 10'(AMPLITUDE_RESET);
      centre_use <= 10'(CENTRE_RESET - 1);
    end else begin
      if (load_delay[0]) begin
        left_use <= left_shadow;
        right_use <= right_shadow;
      end
      if (load_delay[3]) begin
        amplitude_use <= amplitude_shadow;
      end
      if (load_delay[4]) begin
        centre_use <= centre_shadow - 10'd1;
      end
    end
  end

  // follow the window operand's centre, less one pixel
  // A probe reads it four cycles after its issue, and the operands are held from the search restart on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_probe <= 10'(CENTRE_RESET - 1);
    end else begin
      centre_probe <= centre_operand - 10'd1;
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

  // stage 1, table read
  // Window probes use the sample start edges, where phase_q has already been taken by stage 1.
  assign sine_phase = probe_issue ? {1'b0, probe_index} : phase_q[31:14];

  cos_table u_table (
    .index (sine_phase[16:10]),
    .level (table_level),
    .drop  (table_drop)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1 <= '0;
      drop1 <= '0;
      fraction1 <= '0;
      negate1 <= 1'b0;
      sample_stage[1] <= 1'b0;
      probe_stage[1] <= 1'b0;
      reverse_stage[1] <= 1'b0;
      window_stage[1] <= 1'b0;
      line_end_stage[1] <= 1'b0;
    end else begin
      level1 <= table_level;
      drop1 <= table_drop;
      fraction1 <= sine_phase[9:0];
      negate1 <= sine_phase[17];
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
      probe_stage[4:2] <= '0;
      reverse_stage[6:2] <= '0;
      window_stage[6:2] <= '0;
      line_end_stage[6:2] <= '0;
    end else begin
      sample_stage[6:2] <= sample_stage[5:1];
      probe_stage[4:2] <= probe_stage[3:1];
      reverse_stage[6:2] <= reverse_stage[5:1];
      window_stage[6:2] <= window_stage[5:1];
      line_end_stage[6:2] <= line_end_stage[5:1];
    end
  end

  // stage 2, drop times each half of the fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2 <= '0;
      low2 <= '0;
      high2 <= '0;
      negate2 <= 1'b0;
    end else begin
      level2 <= level1;
      low2 <= drop1 * fraction1[4:0];
      high2 <= drop1 * fraction1[9:5];
      negate2 <= negate1;
    end
  end

  // stage 3, sum the halves and keep the part above the fraction
  // The bits below only decide whether the quotient by 1024 is exact.
  assign interpolation = {high2, 5'b0} + {5'b0, low2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level3 <= '0;
      drop3 <= '0;
      exact3 <= 1'b0;
      negate3 <= 1'b0;
    end else begin
      level3 <= level2;
      drop3 <= interpolation[20:10];
      exact3 <= interpolation[9:0] == '0;
      negate3 <= negate2;
    end
  end

  // stage 4, subtract the drop, negate in the second half period, and pick the amplitude for the probe or the sample
  // The level less the rounded-up drop is level + ~drop + 1 when exact, else level + ~drop. The second half period
  // needs the negated level plus the rounded-down drop, which is the inverse of level + ~drop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine4 <= '0;
      amplitude4 <= '0;
    end else begin
      cosine4 <= {18{negate3}} ^ (level3 + ~{7'b0, drop3} + {17'b0, exact3 && !negate3});
      amplitude4 <= probe_stage[3] ? amplitude_operand : amplitude_use;
    end
  end

  // stage 5, the tap coordinate as a sum word and a carry word
  // Each amplitude bit gives a row of minus the cosine, taken as its inverse plus one. The ten ones go into the
  // fraction of the centre row, whose low bits are free.
  assign centre_pick = probe_stage[4] ? centre_probe : centre_use;

  always_comb begin
    rows[0] = {3'b0, centre_pick, TAP_FRACTION};
    for (int i = 0; i < 10; i++) begin
      rows[i + 1] = amplitude4[i] ? ~(29'(cosine4) << i) : '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum5 <= '0;
      carry5 <= '0;
    end else begin
      {carry5, sum5} <= reduce(rows);
    end
  end

  // stage 6, add the fraction and both choices of the column
  assign tap_low = 7'(({1'b0, sum5[15:0]} + {1'b0, carry5[15:0]}) >> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx6 <= '0;
      carry6 <= 1'b0;
      column_base6 <= '0;
      column_next6 <= '0;
    end else begin
      tx6 <= tap_low[5:0];
      carry6 <= tap_low[6];
      column_base6 <= sum5[28:16] + carry5[28:16];
      column_next6 <= sum5[28:16] + carry5[28:16] + 13'd1;
    end
  end

  // pick the column by the fraction's carry and clamp it
  assign column_full = carry6 ? column_next6 : column_base6;
  assign tap_high = {column_full, tx6[5]};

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
  // Both thresholds are whole multiples of 2^15, so the tap coordinate above bit 15 decides.
  assign probe_reached = probe_right ? tap_high >= RIGHT_TAP : tap_high >= LEFT_TAP;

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
        xy_tx <= tx6;
        xy_row <= row;
        xy_ty <= row_fraction;
        xy_line_end <= line_end_stage[6];
      end
    end
  end

endmodule

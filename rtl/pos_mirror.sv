// Mirror phase tracking

module pos_mirror (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mir_sync,
  input  logic        sample_start,
  output logic [31:0] phase_acc,
  output logic        crossed,
  output logic        locked,
  output logic [15:0] mirror_period
);

  localparam logic signed [20:0] MOVE_LIMIT = 21'sd64;
  localparam int ADVANCE = 0;
  localparam int HALF = 1;
  localparam int CORRECT = 2;
  localparam int PERIOD = 3;

  logic        mirror_synced;
  logic        mirror_last;
  logic        edge_cycle;
  logic        edge_last;
  logic [15:0] period_count;
  logic        count_full;
  logic signed [20:0] period_change;
  logic        period_moved;
  logic [1:0]  edges_seen;
  logic        history_full;
  logic        history_fill;
  logic        history_shift;
  logic [15:0][15:0] period_history;
  logic [15:0] history_slot;
  logic [15:0] oldest_period;
  logic [19:0] period16;
  logic [19:0] period_sum;
  logic        step_start;
  logic        step_finish;
  logic [19:0] quotient;
  logic [19:0] step;
  logic        running;
  logic        edge_running;
  logic        period_step;
  logic        timeout;
  logic        edge_late;
  logic        correct;
  logic        aligned;
  logic        realign;
  logic [31:0] edge_phase;
  logic [31:0] phase_advanced;
  logic [19:0] align_phase;
  logic        error_small;
  logic        error_large;
  logic [21:0] half_low;
  logic        half_low_zero;
  logic        edge_low_zero;
  logic [31:0] error_quarter;
  logic        error_round;
  logic [31:0] corrected_sum;
  logic [31:0] phase_next;
  logic [1:0]  good_edges;
  logic        started;
  logic        sign_last;
  logic [19:0] oldest_inverse;
  logic [19:0] count_wide;
  logic [19:0] period_bits;
  logic [19:0] period_carries;

  // adders
  logic [31:0] augend [4];
  logic [31:0] addend [4];
  logic [3:0]  carry_in;
  logic [31:0] total [4];

  // add the step, the half step, the correction and the period in blocks of eight bits
  // Each block is formed with and without a carry in and picked by the carry below it. The block carries are kept
  // as nets, because synthesis for area otherwise merges the blocks back into one long ripple chain.
  assign augend[ADVANCE] = phase_acc;
  assign addend[ADVANCE] = {12'b0, step};
  assign carry_in[ADVANCE] = 1'b0;
  assign augend[HALF] = phase_acc;
  assign addend[HALF] = {13'b0, step[19:1]};
  assign carry_in[HALF] = 1'b0;
  assign augend[CORRECT] = phase_advanced;
  assign addend[CORRECT] = error_quarter;
  assign carry_in[CORRECT] = error_round;
  assign augend[PERIOD] = {12'b0, period_bits};
  assign addend[PERIOD] = {12'b0, period_carries};
  assign carry_in[PERIOD] = 1'b1;

  for (genvar n = 0; n < 4; n++) begin : g_adder
    logic [3:0][7:0] plain_sum;
    logic [3:0][7:0] carried_sum;
    (* keep *) logic [2:0] plain_carry;
    (* keep *) logic [2:0] carried_carry;
    (* keep *) logic [3:0] block_carry;

    assign block_carry[0] = carry_in[n];

    for (genvar i = 0; i < 4; i++) begin : g_block
      if (i < 3) begin : g_carry
        assign {plain_carry[i], plain_sum[i]} = {1'b0, augend[n][8 * i +: 8]} + {1'b0, addend[n][8 * i +: 8]};
        assign {carried_carry[i], carried_sum[i]} = {1'b0, augend[n][8 * i +: 8]} + {1'b0, addend[n][8 * i +: 8]} + 9'd1;
        assign block_carry[i + 1] = block_carry[i] ? carried_carry[i] : plain_carry[i];
      end else begin : g_top
        assign plain_sum[i] = augend[n][8 * i +: 8] + addend[n][8 * i +: 8];
        assign carried_sum[i] = augend[n][8 * i +: 8] + addend[n][8 * i +: 8] + 8'd1;
      end
      assign total[n][8 * i +: 8] = block_carry[i] ? carried_sum[i] : plain_sum[i];
    end
  end

  // synchronize mir_sync and find its rising edge
  cdc_sync u_mirror_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mir_sync),
    .q     (mirror_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_last <= 1'b0;
      edge_last <= 1'b0;
    end else begin
      mirror_last <= mirror_synced;
      edge_last <= edge_cycle;
    end
  end

  assign edge_cycle = mirror_synced && !mirror_last;

  // count cycles since the last edge
  assign count_full = period_count == 16'hFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (edge_cycle) begin
      period_count <= 16'd1;
    end else if (!count_full) begin
      period_count <= period_count + 16'd1;
    end
  end

  // track sixteen times the count less the average
  // The difference is rebuilt in the cycle after an edge and then moves with the count, which keeps the
  // subtraction away from the edge. Edges are at least two cycles apart, so it is current in every edge cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_change <= '0;
    end else if (edge_last) begin
      period_change <= 21'sd32 - $signed({1'b0, period16});
    end else if (!count_full) begin
      period_change <= period_change + 21'sd16;
    end
  end

  assign period_moved = period_change > MOVE_LIMIT || period_change < -MOVE_LIMIT;

  // classify the edge
  assign history_full = edges_seen == 2'd2;
  assign edge_running = edge_cycle && running && edges_seen != 2'd0;
  assign period_step = edge_running && history_full && period_moved;
  assign history_fill = edge_cycle && (edges_seen == 2'd1 || period_step);
  assign history_shift = edge_cycle && history_full && !period_step;
  assign timeout = history_full && !edge_cycle && {1'b0, period_count} >= {period16[19:4], 1'b0};

  // restart the edge count after a timeout
  // The first edge after a timeout only restarts the counter, because the gap before it is no period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_seen <= '0;
    end else if (timeout) begin
      edges_seen <= '0;
    end else if (edge_cycle && !history_full) begin
      edges_seen <= edges_seen + 2'd1;
    end
  end

  // keep the last sixteen periods, or fill every entry with the new one
  // A one-hot slot picks the entry to replace, so that an ordinary edge loads only sixteen flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_history <= '0;
      history_slot <= 16'd1;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (history_fill || (history_shift && history_slot[i])) begin
          period_history[i] <= period_count;
        end
      end
      if (history_shift) begin
        history_slot <= {history_slot[14:0], history_slot[15]};
      end
    end
  end

  // read the entry due to be replaced
  always_comb begin
    oldest_period = '0;
    for (int i = 0; i < 16; i++) begin
      if (history_slot[i]) begin
        oldest_period = oldest_period | period_history[i];
      end
    end
  end

  // sum the last sixteen periods
  // The three terms are first reduced to two words, and the oldest is subtracted as its inverse plus one.
  assign oldest_inverse = ~{4'b0, oldest_period};
  assign count_wide = {4'b0, period_count};
  assign period_bits = period16 ^ oldest_inverse ^ count_wide;
  assign period_carries = ((period16 & oldest_inverse) | (period16 & count_wide) | (oldest_inverse & count_wide)) << 1;
  assign period_sum = total[PERIOD][19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period16 <= '0;
      step_start <= 1'b0;
    end else begin
      step_start <= edge_cycle && edges_seen != 2'd0;
      if (history_fill) begin
        period16 <= {period_count, 4'b0};
      end else if (history_shift) begin
        period16 <= period_sum;
      end
    end
  end

  assign mirror_period = period16[19:4];

  // divide 2^37 by the averaged period
  pos_divider #(
    .DIVISOR_WIDTH  (20),
    .QUOTIENT_WIDTH (20),
    .DIVIDEND_LOG2  (37)
  ) u_step_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (step_start),
    .divisor  (period16),
    .finish   (step_finish),
    .quotient (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      running <= 1'b0;
    end else if (step_finish) begin
      step <= quotient;
      running <= 1'b1;
    end
  end

  // test the low bits of the phase plus the half step for zero without forming the sum
  // The low bits of a + b are all zero exactly when each bit of a ^ b equals the carry a | b from the bit below.
  assign half_low = {3'b0, step[19:1]};
  assign half_low_zero = ((phase_acc[21:0] ^ half_low) ^ {phase_acc[20:0] | half_low[20:0], 1'b0}) == '0;

  // prepare the next sample start in the cycle before it
  // phase_acc only moves at sample starts, so these registers are current in every sample start cycle.
  // It also moves only every two clocks, so an edge in the second clock of a slot is taken half a step on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_advanced <= '0;
      edge_phase <= '0;
      edge_low_zero <= 1'b1;
      align_phase <= '0;
    end else begin
      phase_advanced <= total[ADVANCE];
      if (edge_cycle) begin
        edge_phase <= phase_acc;
        edge_low_zero <= phase_acc[21:0] == '0;
        align_phase <= step;
      end else begin
        edge_phase <= total[HALF];
        edge_low_zero <= half_low_zero;
        align_phase <= step - {1'b0, step[19:1]};
      end
    end
  end

  // test the error magnitude
  // The error is the negated edge phase and its bounds are symmetric, so the edge phase is tested instead.
  // Its low 22 bits come as a flag from the cycle before.
  assign error_small = edge_phase[31:22] == '0 || (edge_phase[31:22] == '1 && !edge_low_zero);
  assign error_large = !(edge_phase[31:24] == '0 || (edge_phase[31:24] == '1 && (edge_phase[23:22] != '0 || !edge_low_zero)));

  // correct at the first sample start at or after the edge cycle
  assign correct = sample_start && (edge_running || edge_late);
  assign realign = !aligned || error_large || period_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_late <= 1'b0;
    end else begin
      edge_late <= edge_running && !sample_start;
    end
  end

  // add a quarter of the error, which is the negated edge phase
  // Inverting the phase gives the error minus one, and the carry restores the floor of a quarter.
  assign error_quarter = {{2{~edge_phase[31]}}, ~edge_phase[31:2]};
  assign error_round = edge_phase[1:0] == 2'b00;
  assign corrected_sum = total[CORRECT];

  // advance the accumulator at each sample start
  // An alignment takes the whole error, which leaves the step less the half step.
  always_comb begin
    if (!correct) begin
      phase_next = phase_advanced;
    end else if (realign) begin
      phase_next = {12'b0, align_phase};
    end else begin
      phase_next = corrected_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_acc <= '0;
    end else if (sample_start) begin
      phase_acc <= phase_next;
    end
  end

  // flag a change of the top bit at the last sample start
  // The test runs a cycle after the update, from registers, to keep it off the accumulator's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      sign_last <= 1'b0;
    end else begin
      started <= sample_start;
      sign_last <= phase_acc[31];
    end
  end

  assign crossed = started && phase_acc[31] != sign_last;

  // realign at the first correction and after a timeout or a period step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (timeout) begin
      aligned <= 1'b0;
    end else if (correct) begin
      aligned <= 1'b1;
    end else if (period_step) begin
      aligned <= 1'b0;
    end
  end

  // judge the lock at each correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_edges <= '0;
    end else if (correct) begin
      if (realign) begin
        locked <= 1'b0;
        good_edges <= '0;
      end else if (error_small) begin
        if (good_edges != 2'd0) begin
          locked <= 1'b1;
          good_edges <= 2'd2;
        end else begin
          good_edges <= 2'd1;
        end
      end else begin
        good_edges <= '0;
      end
    end else if (timeout) begin
      locked <= 1'b0;
      good_edges <= '0;
    end
  end

endmodule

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

  localparam logic signed [31:0] LOCK_LIMIT = 32'sd4194304;
  localparam logic signed [31:0] UNLOCK_LIMIT = 32'sd16777216;

  logic        mirror_synced;
  logic        mirror_last;
  logic        edge_cycle;
  logic [15:0] period_count;
  logic [1:0]  edges_seen;
  logic [19:0] period16;
  logic [19:0] measured16;
  logic signed [20:0] period_change;
  logic [19:0] period_average;
  logic        step_start;
  logic        step_finish;
  logic [19:0] quotient;
  logic [19:0] step;
  logic        edge_running;
  logic        edge_late;
  logic        correct;
  logic        aligned;
  logic signed [31:0] correction;
  logic [31:0] corrected;
  logic [31:0] plain_sum;
  logic [31:0] corrected_sum;
  logic [31:0] phase_next;
  logic        error_small;
  logic        error_large;
  logic [1:0]  good_edges;
  logic        running;
  logic        timeout;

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
    end else begin
      mirror_last <= mirror_synced;
    end
  end

  assign edge_cycle = mirror_synced && !mirror_last;

  // count cycles since the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (edge_cycle) begin
      period_count <= 16'd1;
    end else if (period_count != 16'hFFFF) begin
      period_count <= period_count + 16'd1;
    end
  end

  // average the period, in sixteenths of a cycle
  assign measured16 = {period_count, 4'b0};
  assign period_change = $signed({1'b0, measured16}) - $signed({1'b0, period16});
  assign period_average = period16 + 20'(period_change >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_seen <= '0;
      period16 <= '0;
      step_start <= 1'b0;
    end else begin
      step_start <= edge_cycle && edges_seen != 2'd0;
      if (edge_cycle) begin
        if (edges_seen == 2'd1) begin
          period16 <= measured16;
        end else if (edges_seen == 2'd2) begin
          period16 <= period_average;
        end
        if (edges_seen != 2'd2) begin
          edges_seen <= edges_seen + 2'd1;
        end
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

  // apply the correction at the first sample start at or after the edge cycle
  assign edge_running = edge_cycle && running;
  assign correct = sample_start && (edge_running || edge_late);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_late <= 1'b0;
    end else begin
      edge_late <= edge_running && !sample_start;
    end
  end

  // precompute the corrected phase one cycle ahead
  // phase_acc only moves at sample starts, so the value registered in the cycle before a sample start is current.
  assign correction = -$signed(phase_acc) >>> 4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
    end else begin
      corrected <= phase_acc + correction;
    end
  end

  // advance the accumulator at each sample start
  // Both sums start from registers and the choice comes last, which keeps the correction off the adder's path.
  // The alignment edge takes the whole error, which leaves the step alone.
  assign plain_sum = phase_acc + {12'b0, step};
  assign corrected_sum = corrected + {12'b0, step};

  always_comb begin
    if (!running) begin
      phase_next = '0;
    end else if (!correct) begin
      phase_next = plain_sum;
    end else if (aligned) begin
      phase_next = corrected_sum;
    end else begin
      phase_next = {12'b0, step};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_acc <= '0;
      aligned <= 1'b0;
      crossed <= 1'b0;
    end else begin
      crossed <= sample_start && phase_next[31] != phase_acc[31];
      if (sample_start) begin
        phase_acc <= phase_next;
        if (correct) begin
          aligned <= 1'b1;
        end
      end
    end
  end

  // judge the lock from the error at each edge
  // The error is the negated phase, so its magnitude is tested on the phase itself.
  assign error_small = $signed(phase_acc) > -LOCK_LIMIT && $signed(phase_acc) < LOCK_LIMIT;
  assign error_large = $signed(phase_acc) <= -UNLOCK_LIMIT || $signed(phase_acc) >= UNLOCK_LIMIT;
  assign timeout = !edge_cycle && {1'b0, period_count} >= {period16[19:4], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_edges <= '0;
    end else if (edge_running) begin
      if (!aligned) begin
        good_edges <= '0;
      end else if (error_large) begin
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

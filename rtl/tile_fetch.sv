// Tile fill scheduler

module tile_fetch
  import pxr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // sample position, x and y stage
  input  logic               xy_sample,
  input  logic               xy_reverse,
  input  logic               xy_line_end,
  input  logic signed [10:0] xy_column,
  input  logic signed [9:0]  xy_row,

  // line buffer state
  input  logic [8:0]         slot_line [SLOTS],
  input  logic [SLOTS-1:0]   slot_complete,
  input  logic               line_done,
  input  logic [8:0]         line_done_index,

  // fill port
  output logic               fill_valid,
  output logic               fill_parity,
  output logic [7:0]         fill_address,
  output logic [2:0]         fill_slot [4],

  // cache load, valid while the capture registers hold the fill
  output logic               load_valid,
  output logic [8:0]         load_pair,
  output logic signed [9:0]  load_row,
  output logic [3:0]         load_bank [4],
  output logic [3:0]         load_black,
  output logic               load_late,

  // every window row black, with the plan
  output logic               plan_black
);

  localparam int LAST_PAIR = PAIRS_PER_LINE - 1;
  localparam int LAST_LINE = IMAGE_HEIGHT - 1;
  localparam int DONE_PAIRS = SLOTS * (SLOTS - 1) / 2;

  typedef struct packed {
    logic [8:0]        pair;
    logic signed [9:0] row;
    logic [15:0]       bank;
    logic [3:0]        black;
    logic              late;
  } fill_request_t;

  // buffer slot, black and late flag of each window row
  typedef struct packed {
    logic [11:0] buffer_slot;
    logic [3:0]  black;
    logic [3:0]  late;
  } row_plan_t;

  // Clamp a column to the image and return its pair.
  function automatic logic [8:0] pair_of(input logic signed [11:0] column);
    if (column < 0) begin
      return '0;
    end else if (column > 12'(IMAGE_WIDTH - 1)) begin
      return 9'(LAST_PAIR);
    end
    return 9'(column >>> 1);
  endfunction

  // Number the slot pairs a > b.
  function automatic int pair_index(input int a, input int b);
    return a * (a - 1) / 2 + b;
  endfunction

  // Reduce a line number modulo 7 by summing its octal digits.
  function automatic logic [2:0] slot_of(input logic [8:0] line);
    logic [4:0] digit_sum;
    logic [3:0] folded;
    digit_sum = 5'(line[8:6]) + 5'(line[5:3]) + 5'(line[2:0]);
    folded = 4'(digit_sum[4:3]) + 4'(digit_sum[2:0]);
    if (folded >= 4'd7) begin
      folded = folded - 4'd7;
    end
    return folded[2:0];
  endfunction

  logic               preload_hold;
  logic               preload_reverse;
  logic               target_update;
  logic signed [9:0]  target_row;
  logic [8:0]         need_pair [4];
  logic               need_valid [4];
  logic [1:0]         need_rank [4];
  logic [8:0]         next_need_pair [4];
  logic               next_need_valid [4];
  logic [1:0]         next_need_rank [4];

  logic signed [9:0]  plan_row_lines;
  logic [8:0]         next_plan_line [4];
  logic [8:0]         plan_line [4];
  logic signed [9:0]  plan_row_home;
  logic [8:0]         plan_home_line [4];
  logic [2:0]         plan_home [4];
  logic signed [9:0]  plan_row;
  row_plan_t          plan;
  row_plan_t          next_plan;
  logic [SLOTS-1:0]   slot_done;
  logic [DONE_PAIRS-1:0] done_after;
  logic [2:0]         done_slot;
  logic [2:0]         newest_slot;
  logic               newest_valid;

  logic               cache_valid [4];
  logic [8:0]         cache_pair [4];
  logic signed [9:0]  cache_row [4];
  row_plan_t          cache_plan [4];
  logic [3:0]         pair_stale;
  logic [3:0]         plan_stale;
  logic [3:0]         candidate;
  logic [3:0]         chosen;
  logic               request;
  logic [8:0]         request_pair;

  fill_request_t      issued;
  logic               delay_valid [FILL_LATENCY];
  fill_request_t      delay_request [FILL_LATENCY];

  // Find the pairs to hold for this sample, one for each cache slot
  // At a line end the target jumps to the first four pairs of the next line
  // and stays there until the samples run in the new direction. The rank of
  // a slot is the distance of its pair from the window, nearest first.
  always_comb begin
    logic signed [11:0] low_column;
    logic signed [11:0] high_column;
    logic               reverse;
    logic [8:0]         base;
    low_column = 12'(xy_column) - 12'sd1;
    high_column = 12'(xy_column) + 12'sd2;
    if (xy_line_end) begin
      reverse = !xy_reverse;
      base = xy_reverse ? 9'd0 : 9'(LAST_PAIR);
    end else begin
      reverse = xy_reverse;
      base = xy_reverse ? pair_of(high_column) : pair_of(low_column);
    end
    target_update = xy_sample && (xy_line_end || !preload_hold || xy_reverse == preload_reverse);
    for (int s = 0; s < 4; s++) begin
      logic [1:0] rank;
      if (reverse) begin
        rank = base[1:0] - 2'(s);
        next_need_pair[s] = base - 9'(rank);
        next_need_valid[s] = base >= 9'(rank);
      end else begin
        rank = 2'(s) - base[1:0];
        next_need_pair[s] = base + 9'(rank);
        next_need_valid[s] = base <= 9'(LAST_PAIR) - 9'(rank);
      end
      next_need_rank[s] = rank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_hold <= 1'b0;
      preload_reverse <= 1'b0;
      target_row <= '0;
      for (int s = 0; s < 4; s++) begin
        need_pair[s] <= '0;
        need_valid[s] <= 1'b0;
        need_rank[s] <= '0;
      end
    end else begin
      if (xy_sample) begin
        target_row <= xy_row;
      end
      if (target_update) begin
        preload_hold <= xy_line_end;
        preload_reverse <= !xy_reverse;
        for (int s = 0; s < 4; s++) begin
          need_pair[s] <= next_need_pair[s];
          need_valid[s] <= next_need_valid[s];
          need_rank[s] <= next_need_rank[s];
        end
      end
    end
  end

  // Order the slots by their last line_done
  // Bit pair_index(a, b) of done_after, for a > b, is set when slot a's line_done came after slot b's. A slot takes part only once it
  // has had a line_done since reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done <= '0;
      done_after <= '0;
    end else if (line_done) begin
      slot_done[done_slot] <= 1'b1;
      for (int a = 1; a < SLOTS; a++) begin
        for (int b = 0; b < a; b++) begin
          if (3'(a) == done_slot) begin
            done_after[pair_index(a, b)] <= 1'b1;
          end else if (3'(b) == done_slot) begin
            done_after[pair_index(a, b)] <= 1'b0;
          end
        end
      end
    end
  end

  assign done_slot = slot_of(line_done_index);

  // Pick the complete slot whose line_done came last
  always_comb begin
    logic [SLOTS-1:0] ready;
    logic [SLOTS-1:0] newest;
    ready = slot_done & slot_complete;
    newest_slot = '0;
    for (int a = 0; a < SLOTS; a++) begin
      newest[a] = ready[a];
      for (int b = 0; b < SLOTS; b++) begin
        if (b < a && ready[b] && !done_after[pair_index(a, b)]) begin
          newest[a] = 1'b0;
        end else if (b > a && ready[b] && done_after[pair_index(b, a)]) begin
          newest[a] = 1'b0;
        end
      end
      if (newest[a]) begin
        newest_slot = 3'(a);
      end
    end
    newest_valid = |ready;
  end

  // Flag a plan with every row black
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_black <= 1'b0;
    end else begin
      plan_black <= !newest_valid;
    end
  end

  // Plan the buffer slot of each window row
  // The plan trails the target row by three clocks. A row crossing falls in
  // the first fraction bin, where the cache can still serve the old rows.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [10:0] line;
      line = 11'(target_row) + 11'(j - 1);
      if (line < 0) begin
        next_plan_line[j] = '0;
      end else if (line > 11'(LAST_LINE)) begin
        next_plan_line[j] = 9'(LAST_LINE);
      end else begin
        next_plan_line[j] = 9'(line);
      end
    end
  end

  always_comb begin
    logic [11:0] buffer_slot;
    logic [3:0]  black;
    logic [3:0]  late;
    for (int j = 0; j < 4; j++) begin
      logic [8:0] line;
      logic       present;
      line = plan_home_line[j];
      present = slot_complete[plan_home[j]] && slot_line[plan_home[j]] == line;
      if (present) begin
        buffer_slot[3 * j +: 3] = plan_home[j];
        black[j] = 1'b0;
        late[j] = 1'b0;
      end else if (newest_valid) begin
        buffer_slot[3 * j +: 3] = newest_slot;
        black[j] = 1'b0;
        late[j] = 1'b1;
      end else begin
        buffer_slot[3 * j +: 3] = '0;
        black[j] = 1'b1;
        late[j] = 1'b1;
      end
    end
    next_plan = {buffer_slot, black, late};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_row_lines <= '0;
      plan_row_home <= '0;
      plan_row <= '0;
      plan <= '0;
      for (int j = 0; j < 4; j++) begin
        plan_line[j] <= '0;
        plan_home_line[j] <= '0;
        plan_home[j] <= '0;
      end
    end else begin
      plan_row_lines <= target_row;
      for (int j = 0; j < 4; j++) begin
        plan_line[j] <= next_plan_line[j];
      end
      plan_row_home <= plan_row_lines;
      for (int j = 0; j < 4; j++) begin
        plan_home_line[j] <= plan_line[j];
        plan_home[j] <= slot_of(plan_line[j]);
      end
      plan_row <= plan_row_home;
      plan <= next_plan;
    end
  end

  // Pick the nearest stale pair first, then the nearest pair with old rows
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pair_stale[s] = need_valid[s] && (!cache_valid[s] || cache_pair[s] != need_pair[s]);
      plan_stale[s] = need_valid[s] && (cache_row[s] != plan_row || cache_plan[s] != plan);
    end
    candidate = (|pair_stale) ? pair_stale : plan_stale;
    request = |candidate;
    request_pair = '0;
    for (int s = 0; s < 4; s++) begin
      chosen[s] = candidate[s];
      for (int t = 0; t < 4; t++) begin
        if (candidate[t] && need_rank[t] < need_rank[s]) begin
          chosen[s] = 1'b0;
        end
      end
      if (chosen[s]) begin
        request_pair = need_pair[s];
      end
    end
  end

  // Issue the fill and record what the cache slot will hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_parity <= 1'b0;
      fill_address <= '0;
      issued <= '0;
      for (int j = 0; j < 4; j++) begin
        fill_slot[j] <= '0;
      end
      for (int s = 0; s < 4; s++) begin
        cache_valid[s] <= 1'b0;
        cache_pair[s] <= '0;
        cache_row[s] <= '0;
        cache_plan[s] <= '0;
      end
    end else begin
      fill_valid <= request;
      if (request) begin
        fill_parity <= request_pair[0];
        fill_address <= request_pair[8:1];
        for (int j = 0; j < 4; j++) begin
          fill_slot[j] <= plan.buffer_slot[3 * j +: 3];
          issued.bank[4 * j +: 4] <= {plan.buffer_slot[3 * j +: 3], request_pair[0]};
        end
        issued.pair <= request_pair;
        issued.row <= plan_row;
        issued.black <= plan.black;
        issued.late <= |plan.late;
      end
      for (int s = 0; s < 4; s++) begin
        if (chosen[s]) begin
          cache_valid[s] <= 1'b1;
          cache_pair[s] <= need_pair[s];
          cache_row[s] <= plan_row;
          cache_plan[s] <= plan;
        end
      end
    end
  end

  // Delay the load until the capture registers hold the fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FILL_LATENCY; i++) begin
        delay_valid[i] <= 1'b0;
        delay_request[i] <= '0;
      end
    end else begin
      delay_valid[0] <= fill_valid;
      delay_request[0] <= issued;
      for (int i = 1; i < FILL_LATENCY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
        delay_request[i] <= delay_request[i - 1];
      end
    end
  end

  always_comb begin
    load_valid = delay_valid[FILL_LATENCY - 1];
    load_pair = delay_request[FILL_LATENCY - 1].pair;
    load_row = delay_request[FILL_LATENCY - 1].row;
    load_black = delay_request[FILL_LATENCY - 1].black;
    load_late = delay_request[FILL_LATENCY - 1].late;
    for (int j = 0; j < 4; j++) begin
      load_bank[j] = delay_request[FILL_LATENCY - 1].bank[4 * j +: 4];
    end
  end

endmodule

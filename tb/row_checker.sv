// Row reference for images that are the same in every column

module row_checker (
  input  logic       clk,
  input  logic [9:0] las_r,
  input  logic [9:0] las_g,
  input  logic [9:0] las_b,
  input  logic       las_valid,
  input  logic       las_clk
);

  import pxr_tb_pkg::*;

  localparam int HISTORY = 512;

  // line_done follows the capture of a line's last pixel by this many clk edges at most
  localparam int DONE_EARLIEST = 0;
  localparam int DONE_LATEST = 48;

  // the row coordinate of a sample is taken this many edges around its phase_q load
  localparam int TAKEN_EARLY = 4;
  localparam int TAKEN_LATE = 12;

  localparam longint ROW_ONE = 64'd1 << 22;
  localparam longint ROW_HALF = 64'd1 << 21;
  localparam longint BIN = 64'd1 << 16;

  // scenario settings
  int latency = 18;
  int lag = 64;
  real line_clocks = 4339.7;
  bit checking = 0;

  // rows of late_line are drawn from stand_in_line
  bit standing_in = 0;
  int late_line = -1;
  int stand_in_line = -1;

  longint edge_count = 0;
  int checked = 0;
  int faults = 0;

  // line events waiting for their edge, per bound
  longint event_edge [2][$];
  int event_line [2][$];
  image_t event_image [2][$];

  // bound 0 takes every line event late and steps slowly, bound 1 early and fast
  longint v [2];
  int line [2];
  int frame [2];
  bit known [2];
  bit step_known [2];
  bit ended [2];
  image_t image [2];
  longint v_history [2][HISTORY];
  int frame_history [2][HISTORY];
  bit usable_history [2][HISTORY];
  bit active_history [2][HISTORY];
  image_t image_history [2][HISTORY];

  task automatic fault(input string text);
    faults++;
    if (faults <= 20) $display("BENCH FAIL: %t edge %0d: %s", $realtime, edge_count, text);
  endtask

  // forget the row state, as a core reset does
  task automatic reset_state();
    for (int b = 0; b < 2; b++) begin
      known[b] = 0;
      step_known[b] = 0;
      ended[b] = 0;
      line[b] = 0;
      v[b] = 0;
      event_edge[b].delete();
      event_line[b].delete();
      event_image[b].delete();
      for (int i = 0; i < HISTORY; i++) usable_history[b][i] = 0;
    end
  endtask

  // a line's last pixel was captured at the last vid_clk edge
  task automatic line_captured(input int number, input image_t line_image);
    event_edge[0].push_back(edge_count + 1 + DONE_LATEST);
    event_line[0].push_back(number);
    event_image[0].push_back(line_image);
    event_edge[1].push_back(edge_count + 1 + DONE_EARLIEST);
    event_line[1].push_back(number);
    event_image[1].push_back(line_image);
  endtask

  initial begin
    reset_state();
  end

  function automatic longint row_step(int b);
    return b == 0 ? longint'($floor(8388608.0 / (line_clocks + 4.0))) : longint'($floor(8388608.0 / (line_clocks - 4.0)));
  endfunction

  // apply line events, record the state of this edge
  always @(posedge clk) begin
    edge_count++;
    for (int b = 0; b < 2; b++) begin
      while (event_edge[b].size() > 0 && event_edge[b][0] <= edge_count) begin
        apply_line(b, event_line[b][0], event_image[b][0]);
        void'(event_edge[b].pop_front());
        void'(event_line[b].pop_front());
        void'(event_image[b].pop_front());
      end
      v_history[b][edge_count % HISTORY] = v[b];
      frame_history[b][edge_count % HISTORY] = frame[b];
      usable_history[b][edge_count % HISTORY] = known[b] && step_known[b];
      active_history[b][edge_count % HISTORY] = !ended[b] && v[b] >= -ROW_HALF && v[b] < 479 * ROW_ONE + ROW_HALF;
      image_history[b][edge_count % HISTORY] = image[b];
    end
  end

  task automatic apply_line(input int b, input int number, input image_t line_image);
    // after a reset the rows start with the next frame's line 0
    if (!known[b] && number != 0) return;
    if (number > 0 && known[b] && line[b] == number - 1) step_known[b] = 1;
    v[b] = (longint'(number - 2) << 22) - (longint'(lag) << 16);
    line[b] = number;
    known[b] = 1;
    if (number == 0) begin
      ended[b] = 0;
      frame[b]++;
      image[b] = line_image;
    end
  endtask

  // advance at each sample start, then check the sample loaded at this edge
  always @(negedge clk) begin
    if (las_clk === 1'b1) begin
      for (int b = 0; b < 2; b++) begin
        if (known[b] && step_known[b]) begin
          v[b] += row_step(b);
          if (line[b] < 479 && v[b] > (longint'(line[b] - 1) << 22) - 1) v[b] = (longint'(line[b] - 1) << 22) - 1;
          if (v[b] >= 479 * ROW_ONE + ROW_HALF) ended[b] = 1;
        end
      end
      if (checking) check_sample();
    end
  end

  task automatic check_sample();
    int early;
    int late;
    longint low;
    longint high;
    bit match;
    string tried;
    early = int'((edge_count - latency - TAKEN_EARLY) % HISTORY);
    late = int'((edge_count - latency + TAKEN_LATE) % HISTORY);
    if (!usable_history[0][early] || !usable_history[1][late] || !usable_history[0][late] || !usable_history[1][early]) return;
    if (frame_history[0][early] != frame_history[1][late]) return;

    // both bounds inactive: nothing may be drawn
    if (!active_history[0][early] && !active_history[1][late] && !active_history[0][late] && !active_history[1][early]) begin
      if (las_valid) fault("las_valid high outside the frame's rows");
      return;
    end
    if (!las_valid) return;
    if (image_history[0][early] != IMAGE_ROWS || image_history[1][late] != IMAGE_ROWS) return;
    low = v_history[0][early];
    high = v_history[1][late];
    if (high < low || high - low > ROW_ONE / 4) return;

    // accept the codes of any fraction bin between the bounds
    match = 0;
    tried = "";
    for (longint position = low - (low & (BIN - 1)); position <= high; position += BIN) begin
      if (standing_in) begin
        match |= bin_matches(int'(position >>> 22), int'((position >> 16) & 63), late_line, stand_in_line, tried);
      end else begin
        match |= bin_matches(int'(position >>> 22), int'((position >> 16) & 63), -1, -1, tried);
      end
    end
    checked++;
    if (!match) fault($sformatf("rows image codes %0d %0d %0d, expected one of%s", las_r, las_g, las_b, tried));
  endtask

  // compare the outputs with the codes of one fraction bin and list them
  function automatic bit bin_matches(input int row, input int ty, input int late, input int stand_in, inout string tried);
    int code_r;
    int code_g;
    int code_b;
    string stand_in_text;
    code_r = row_image_code(IMAGE_ROWS, row, ty, 2, late, stand_in);
    code_g = row_image_code(IMAGE_ROWS, row, ty, 1, late, stand_in);
    code_b = row_image_code(IMAGE_ROWS, row, ty, 0, late, stand_in);
    stand_in_text = "";
    if (late >= 0) stand_in_text = $sformatf(" with line %0d read as %0d", late, stand_in);
    tried = {tried, $sformatf(" row %0d bin %0d%s: %0d %0d %0d;", row, ty, stand_in_text, code_r, code_g, code_b)};
    return las_r == 10'(code_r) && las_g == 10'(code_g) && las_b == 10'(code_b);
  endfunction

endmodule

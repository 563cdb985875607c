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
  localparam int SLOTS = 7;
  localparam int SNAPSHOTS = 64;

  // line_done follows the capture of a line's last pixel by this many clk edges at most
  localparam int DONE_EARLIEST = 0;
  localparam int DONE_LATEST = 48;

  // A complete flag changes within DONE_LATEST edges of the capture that causes it, and the cache holds
  // the rows that follow from it REFILL_LATEST edges later at most.
  localparam int REFILL_LATEST = 100;
  localparam int SLOT_LATEST = DONE_LATEST + REFILL_LATEST;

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

  longint edge_count = 0;
  int checked = 0;
  int faults = 0;

  // checked samples with a window row of nonzero weight that another line or black stood in for
  int stand_in_checked = 0;

  // line events waiting for their edge, per bound
  longint event_edge [2][$];
  int event_line [2][$];

  typedef enum int {
    SLOT_START,
    SLOT_DONE,
    SLOT_CLEAR
  } slot_event_t;

  // slot events waiting for their edge, per bound: a line's first pair, its last pair, or a clear of every flag
  longint slot_event_edge [2][$];
  slot_event_t slot_event_kind [2][$];
  int slot_event_line [2][$];
  image_t slot_event_image [2][$];

  // Line-buffer slots, one snapshot per change. Bound 0 takes the slot events late and bound 1 early,
  // so a sample's cache holds the rows of one of the two.
  int snapshot [2];
  int slot_line [2][SNAPSHOTS][SLOTS];
  bit slot_whole [2][SNAPSHOTS][SLOTS];
  bit slot_complete [2][SNAPSHOTS][SLOTS];
  longint slot_order [2][SNAPSHOTS][SLOTS];
  image_t slot_image [2][SNAPSHOTS][SLOTS];
  longint completions [2];
  int snapshot_history [2][HISTORY];

  // bound 0 takes every line event late and steps slowly, bound 1 early and fast
  longint v [2];
  int line [2];
  int frame [2];
  bit known [2];
  bit step_known [2];
  bit ended [2];
  longint v_history [2][HISTORY];
  int frame_history [2][HISTORY];
  bit usable_history [2][HISTORY];
  bit active_history [2][HISTORY];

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
      for (int i = 0; i < HISTORY; i++) usable_history[b][i] = 0;
    end
  endtask

  // a line's first pair was captured at the last vid_clk edge
  task automatic line_started(input int number, input image_t line_image);
    push_slot_event(SLOT_START, number, line_image);
  endtask

  // a line's last pixel was captured at the last vid_clk edge
  task automatic line_captured(input int number, input image_t line_image);
    event_edge[0].push_back(edge_count + 1 + DONE_LATEST);
    event_line[0].push_back(number);
    event_edge[1].push_back(edge_count + 1 + DONE_EARLIEST);
    event_line[1].push_back(number);
    push_slot_event(SLOT_DONE, number, line_image);
  endtask

  // every complete flag was cleared (rst_n, VID_RESET or BIST), and the lines in progress stay incomplete
  task automatic clear_lines();
    push_slot_event(SLOT_CLEAR, -1, IMAGE_ROWS);
  endtask

  task automatic push_slot_event(input slot_event_t kind, input int number, input image_t line_image);
    slot_event_edge[0].push_back(edge_count + 1 + SLOT_LATEST);
    slot_event_edge[1].push_back(edge_count + 1 + DONE_EARLIEST);
    for (int b = 0; b < 2; b++) begin
      slot_event_kind[b].push_back(kind);
      slot_event_line[b].push_back(number);
      slot_event_image[b].push_back(line_image);
    end
  endtask

  // no line is complete after power-on
  initial begin
    reset_state();
    for (int b = 0; b < 2; b++) begin
      snapshot[b] = 0;
      completions[b] = 0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_line[b][0][i] = -1;
        slot_whole[b][0][i] = 0;
        slot_complete[b][0][i] = 0;
        slot_order[b][0][i] = 0;
        slot_image[b][0][i] = IMAGE_ROWS;
      end
    end
  end

  function automatic longint row_step(int b);
    return b == 0 ? longint'($floor(8388608.0 / (line_clocks + 4.0))) : longint'($floor(8388608.0 / (line_clocks - 4.0)));
  endfunction

  // apply line events, record the state of this edge
  always @(posedge clk) begin
    edge_count++;
    for (int b = 0; b < 2; b++) begin
      while (event_edge[b].size() > 0 && event_edge[b][0] <= edge_count) begin
        apply_line(b, event_line[b][0]);
        void'(event_edge[b].pop_front());
        void'(event_line[b].pop_front());
      end
      while (slot_event_edge[b].size() > 0 && slot_event_edge[b][0] <= edge_count) begin
        apply_slot_event(b, slot_event_kind[b][0], slot_event_line[b][0], slot_event_image[b][0]);
        void'(slot_event_edge[b].pop_front());
        void'(slot_event_kind[b].pop_front());
        void'(slot_event_line[b].pop_front());
        void'(slot_event_image[b].pop_front());
      end
      v_history[b][edge_count % HISTORY] = v[b];
      frame_history[b][edge_count % HISTORY] = frame[b];
      usable_history[b][edge_count % HISTORY] = known[b] && step_known[b];
      active_history[b][edge_count % HISTORY] = !ended[b] && v[b] >= -ROW_HALF && v[b] < 479 * ROW_ONE + ROW_HALF;
      snapshot_history[b][edge_count % HISTORY] = snapshot[b];
    end
  end

  // Lines 0 to 479 go to slot line mod 7. A line is complete when its last pair arrives and every pair
  // arrived since the last clear. The newest complete line is the one completed last among those
  // still complete.
  task automatic apply_slot_event(input int b, input slot_event_t kind, input int number, input image_t line_image);
    int now;
    int next;
    int slot;
    now = snapshot[b] % SNAPSHOTS;
    next = (snapshot[b] + 1) % SNAPSHOTS;
    for (int i = 0; i < SLOTS; i++) begin
      slot_line[b][next][i] = slot_line[b][now][i];
      slot_whole[b][next][i] = slot_whole[b][now][i];
      slot_complete[b][next][i] = slot_complete[b][now][i];
      slot_order[b][next][i] = slot_order[b][now][i];
      slot_image[b][next][i] = slot_image[b][now][i];
    end
    slot = number % SLOTS;
    case (kind)
      SLOT_START: begin
        if (number < IMAGE_HEIGHT) begin
          slot_line[b][next][slot] = number;
          slot_whole[b][next][slot] = 1;
          slot_complete[b][next][slot] = 0;
          slot_image[b][next][slot] = line_image;
        end
      end
      SLOT_DONE: begin
        if (number < IMAGE_HEIGHT && slot_line[b][next][slot] == number && slot_whole[b][next][slot]) begin
          completions[b]++;
          slot_complete[b][next][slot] = 1;
          slot_order[b][next][slot] = completions[b];
        end
      end
      default: begin
        for (int i = 0; i < SLOTS; i++) begin
          slot_whole[b][next][i] = 0;
          slot_complete[b][next][i] = 0;
        end
      end
    endcase
    snapshot[b]++;
  endtask

  // source line of a window row in one snapshot, -1 for black
  function automatic int window_line(input int b, input int s, input int row, output image_t line_image);
    int slot;
    int newest;
    slot = row % SLOTS;
    line_image = slot_image[b][s][slot];
    if (slot_line[b][s][slot] == row && slot_complete[b][s][slot]) return row;
    newest = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_complete[b][s][i] && (newest < 0 || slot_order[b][s][i] > slot_order[b][s][newest])) newest = i;
    end
    if (newest < 0) return -1;
    line_image = slot_image[b][s][newest];
    return slot_line[b][s][newest];
  endfunction

  // source lines of the four window rows of a row; 0 when one belongs to another image
  function automatic bit window_lines(input int b, input int s, input int row, output int lines [4]);
    image_t line_image;
    bit usable;
    usable = 1;
    for (int k = 0; k < 4; k++) begin
      lines[k] = window_line(b, s % SNAPSHOTS, clamp(row - 1 + k, 0, IMAGE_HEIGHT - 1), line_image);
      if (lines[k] >= 0 && line_image != IMAGE_ROWS) usable = 0;
    end
    return usable;
  endfunction

  task automatic apply_line(input int b, input int number);
    // after a reset the rows start with the next frame's line 0
    if (!known[b] && number != 0) return;
    if (number > 0 && known[b] && line[b] == number - 1) step_known[b] = 1;
    v[b] = (longint'(number - 2) << 22) - (longint'(lag) << 16);
    line[b] = number;
    known[b] = 1;
    if (number == 0) begin
      ended[b] = 0;
      frame[b]++;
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
    int row;
    int ty;
    int stale_lines [4];
    int fresh_lines [4];
    bit match;
    bit stood_in;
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
    low = v_history[0][early];
    high = v_history[1][late];
    if (high < low || high - low > ROW_ONE / 4) return;

    // accept the codes of any fraction bin between the bounds; a sample is left unchecked when a row of
    // nonzero weight comes from different lines in the two bounds' slot states, since the cache can be
    // part way through its refill
    match = 0;
    stood_in = 0;
    tried = "";
    for (longint position = low - (low & (BIN - 1)); position <= high; position += BIN) begin
      row = int'(position >>> 22);
      ty = int'((position >> 16) & 63);
      if (!window_lines(0, snapshot_history[0][early], row, stale_lines)) return;
      if (!window_lines(1, snapshot_history[1][late], row, fresh_lines)) return;
      for (int k = 0; k < 4; k++) begin
        if (weight(ty, k) != 0 && stale_lines[k] != fresh_lines[k]) return;
        if (weight(ty, k) != 0 && fresh_lines[k] != clamp(row - 1 + k, 0, IMAGE_HEIGHT - 1)) stood_in = 1;
      end
      match |= bin_matches(row, ty, fresh_lines, tried);
    end
    checked++;
    if (stood_in) stand_in_checked++;
    if (!match) fault($sformatf("rows image codes %0d %0d %0d, expected one of%s", las_r, las_g, las_b, tried));
  endtask

  // compare the outputs with the codes of one fraction bin and list them
  function automatic bit bin_matches(input int row, input int ty, input int lines [4], inout string tried);
    int code_r;
    int code_g;
    int code_b;
    code_r = row_image_code(IMAGE_ROWS, lines, ty, 2);
    code_g = row_image_code(IMAGE_ROWS, lines, ty, 1);
    code_b = row_image_code(IMAGE_ROWS, lines, ty, 0);
    tried = {tried, $sformatf(" row %0d bin %0d from lines %0d %0d %0d %0d: %0d %0d %0d;", row, ty, lines[0], lines[1],
                              lines[2], lines[3], code_r, code_g, code_b)};
    return las_r == 10'(code_r) && las_g == 10'(code_g) && las_b == 10'(code_b);
  endfunction

endmodule

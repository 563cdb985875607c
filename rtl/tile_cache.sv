// Tile cache and window select

module tile_cache
  import pxr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // line buffer capture registers and cache load
  input  logic [47:0]        bank_rdata [BANKS],
  input  logic               load_valid,
  input  logic [8:0]         load_pair,
  input  logic signed [9:0]  load_row,
  input  logic [3:0]         load_bank [4],
  input  logic [3:0]         load_black,
  input  logic               load_late,
  input  logic               plan_black,

  // sample position, x and y stage
  input  logic               xy_sample,
  input  logic               xy_active,
  input  logic signed [10:0] xy_column,
  input  logic signed [9:0]  xy_row,
  input  logic [5:0]         xy_ty,

  // window select stage, window[row][column]
  output logic [23:0]        window [4][4],
  output logic               sample_strobe,
  output logic               sample_active,

  // status pulses
  output logic               missed,
  output logic               row_late
);

  // With four lanes a window found incomplete is selected again one clock
  // later, since the lanes take it only in the second clock of the pulse slot.
  localparam bit RECOVERY = LANES == 4;

  // A slot holds pair p in slot p & 3, so its tag keeps only p >> 2.
  logic               tag_valid [4];
  logic [6:0]         tag_high [4];
  logic signed [9:0]  tag_row [4];
  logic               tag_late [4];
  logic               tag_black [4];
  logic [47:0]        cache_line [4][4];
  logic [1:0]         load_slot;

  logic               recovering;
  logic               select_active;
  logic signed [10:0] select_column;
  logic signed [9:0]  select_row;
  logic [5:0]         select_ty;
  logic               check;
  logic               shifted [4];
  logic               rows_present [4];
  logic [1:0]         column_slot [4];
  logic [6:0]         column_high [4];
  logic [23:0]        column_pixel [4][4];
  logic [23:0]        window_next [4][4];
  logic [3:0]         present;
  logic [3:0]         substituted;
  logic [3:0]         black;
  logic               check_active;
  logic [3:0]         check_present;
  logic [3:0]         check_substituted;
  logic               check_black;

  // Clamp a window column to the image.
  function automatic logic [9:0] clamp_column(input logic signed [10:0] column, input int offset);
    if (column < 11'(-offset)) begin
      return '0;
    end else if (column > 11'(IMAGE_WIDTH - 1 - offset)) begin
      return 10'(IMAGE_WIDTH - 1);
    end
    return 10'(column + 11'(offset));
  endfunction

  // Load the row select of a fill into its slot
  assign load_slot = load_pair[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        tag_valid[s] <= 1'b0;
        tag_high[s] <= '0;
        tag_row[s] <= '0;
        tag_late[s] <= 1'b0;
        tag_black[s] <= 1'b0;
        for (int j = 0; j < 4; j++) begin
          cache_line[s][j] <= '0;
        end
      end
    end else if (load_valid) begin
      tag_valid[load_slot] <= 1'b1;
      tag_high[load_slot] <= load_pair[8:2];
      tag_row[load_slot] <= load_row;
      tag_late[load_slot] <= load_late;
      tag_black[load_slot] <= &load_black;
      for (int j = 0; j < 4; j++) begin
        cache_line[load_slot][j] <= load_black[j] ? '0 : bank_rdata[load_bank[j]];
      end
    end
  end

  // Hold the sample for a second select
  if (RECOVERY) begin : g_recovery
    logic               held_active;
    logic signed [10:0] held_column;
    logic signed [9:0]  held_row;
    logic [5:0]         held_ty;
    logic [3:0]         quick_present;
    logic               late;
    logic               sample_late;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_active <= 1'b0;
        held_column <= '0;
        held_row <= '0;
        held_ty <= '0;
      end else if (xy_sample) begin
        held_active <= xy_active;
        held_column <= xy_column;
        held_row <= xy_row;
        held_ty <= xy_ty;
      end
    end

    // Test residency for the late flag without clamping the columns
    // The window pairs lie in centre - 1 .. centre + 1, centre = column >>> 1,
    // and centre - 1 only holds a column when the column is even. A slot
    // passes only with its pair and the exact row, so a window at an image
    // edge or in a row crossing counts as late and is simply selected again.
    always_comb begin
      logic signed [9:0] centre;
      centre = xy_column[10:1];
      for (int s = 0; s < 4; s++) begin
        logic [1:0]        distance;
        logic signed [9:0] expected;
        logic              needed;
        distance = 2'(s) - centre[1:0];
        needed = distance != 2'd2 && (distance != 2'd3 || !xy_column[0]);
        case (distance)
          2'd1:    expected = centre + 10'sd1;
          2'd3:    expected = centre - 10'sd1;
          default: expected = centre;
        endcase
        quick_present[s] = !needed
                           || (tag_valid[s] && tag_row[s] == xy_row
                               && expected == signed'({1'b0, tag_high[s], 2'(s)}));
      end
      late = xy_active && !(&quick_present);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_late <= 1'b0;
      end else if (xy_sample) begin
        sample_late <= late;
      end
    end

    always_comb begin
      recovering = sample_strobe && sample_late;
      select_active = recovering ? held_active : xy_active;
      select_column = recovering ? held_column : xy_column;
      select_row = recovering ? held_row : xy_row;
      select_ty = recovering ? held_ty : xy_ty;
      check = recovering || (xy_sample && !late);
    end
  end else begin : g_single
    always_comb begin
      recovering = 1'b0;
      select_active = xy_active;
      select_column = xy_column;
      select_row = xy_row;
      select_ty = xy_ty;
      check = xy_sample;
    end
  end

  // Find the slots filled for the row above
  // After a row crossing the old rows 1 to 3 are the new rows 0 to 2. The new
  // bottom row is not there yet, and its weight is zero while ty is 0.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      shifted[s] = tag_row[s] != select_row;
      rows_present[s] = tag_valid[s]
                        && (!shifted[s] || (tag_row[s] == select_row - 10'sd1 && select_ty == 6'd0));
    end
  end

  // Select the four columns and check that their pairs are resident
  // Each column is picked by comparing its index with the eight cached
  // columns, which synthesizes to a smaller multiplexer than an indexed
  // part-select of the slot.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] column;
      column = clamp_column(select_column, k - 1);
      column_high[k] = column[9:3];
      column_slot[k] = column[2:1];
      for (int j = 0; j < 4; j++) begin
        column_pixel[j][k] = '0;
        for (int i = 0; i < 8; i++) begin
          if (column[2:0] == 3'(i)) begin
            column_pixel[j][k] = cache_line[i / 2][j][24 * (i % 2) +: 24];
          end
        end
      end
      present[k] = rows_present[column_slot[k]] && tag_high[column_slot[k]] == column_high[k];
      substituted[k] = tag_late[column_slot[k]];
      black[k] = tag_black[column_slot[k]];
    end
  end

  // Move a shifted column up by one row
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (!shifted[column_slot[k]]) begin
          window_next[j][k] = column_pixel[j][k];
        end else if (j < 3) begin
          window_next[j][k] = column_pixel[j + 1][k];
        end else begin
          window_next[j][k] = '0;
        end
      end
    end
  end

  // Register the window at the window select stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_active <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          window[j][k] <= '0;
        end
      end
    end else begin
      sample_strobe <= xy_sample;
      if (xy_sample) begin
        sample_active <= xy_active;
      end
      if (xy_sample || recovering) begin
        window <= window_next;
      end
    end
  end

  // Register the column checks and reduce them one clock later
  // A window drawn from slots loaded black while no line is complete is black, as it should be, so it is not missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_active <= 1'b0;
      check_present <= '0;
      check_substituted <= '0;
      check_black <= 1'b0;
      missed <= 1'b0;
      row_late <= 1'b0;
    end else begin
      check_active <= check && select_active;
      check_present <= present;
      check_substituted <= substituted;
      check_black <= plan_black && (&black);
      missed <= check_active && !(&check_present) && !check_black;
      row_late <= check_active && (|check_substituted);
    end
  end

endmodule

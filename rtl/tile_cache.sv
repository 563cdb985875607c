// Tile cache and window select

module tile_cache
  import pxr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // line buffer capture registers and cache load
  input  logic [47:0]        bank_rdata [BANKS],
  input  logic               load_valid,
  input  logic [1:0]         load_slot,
  input  logic [8:0]         load_pair,
  input  logic signed [9:0]  load_row,
  input  logic [3:0]         load_bank [4],
  input  logic [3:0]         load_black,
  input  logic               load_late,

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
  output logic               issue_first,
  output logic               issue_second,

  // status pulses
  output logic               missed,
  output logic               row_late
);

  // With four lanes a window found incomplete is selected again one clock
  // later and the lanes issue in the second clock of the pulse slot.
  localparam bit RECOVERY = LANES == 4;

  logic               tag_valid [4];
  logic [8:0]         tag_pair [4];
  logic signed [9:0]  tag_row [4];
  logic               tag_late [4];
  logic [47:0]        cache_line [4][4];

  logic               recovering;
  logic               select_active;
  logic signed [10:0] select_column;
  logic signed [9:0]  select_row;
  logic [5:0]         select_ty;
  logic               check;
  logic               shifted [4];
  logic [47:0]        view [4][4];
  logic [23:0]        window_next [4][4];
  logic               present [4];
  logic               substituted [4];
  logic               resident;
  logic               late_rows;
  logic               sample_late;

  // Load the row select of a fill into its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        tag_valid[s] <= 1'b0;
        tag_pair[s] <= '0;
        tag_row[s] <= '0;
        tag_late[s] <= 1'b0;
        for (int j = 0; j < 4; j++) begin
          cache_line[s][j] <= '0;
        end
      end
    end else if (load_valid) begin
      tag_valid[load_slot] <= 1'b1;
      tag_pair[load_slot] <= load_pair;
      tag_row[load_slot] <= load_row;
      tag_late[load_slot] <= load_late;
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

    always_comb begin
      recovering = sample_strobe && sample_late;
      select_active = recovering ? held_active : xy_active;
      select_column = recovering ? held_column : xy_column;
      select_row = recovering ? held_row : xy_row;
      select_ty = recovering ? held_ty : xy_ty;
    end
  end else begin : g_single
    always_comb begin
      recovering = 1'b0;
      select_active = xy_active;
      select_column = xy_column;
      select_row = xy_row;
      select_ty = xy_ty;
    end
  end

  // Shift a slot filled for the row above down by one row
  // After a row crossing the old rows 1 to 3 are the new rows 0 to 2. The new
  // bottom row is not there yet, and its weight is zero while ty is 0.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      shifted[s] = tag_row[s] != select_row;
      for (int j = 0; j < 4; j++) begin
        if (!shifted[s]) begin
          view[s][j] = cache_line[s][j];
        end else if (j < 3) begin
          view[s][j] = cache_line[s][j + 1];
        end else begin
          view[s][j] = '0;
        end
      end
    end
  end

  // Select the four columns and check that their pairs are resident
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [11:0] column;
      logic [8:0]         pair;
      logic [1:0]         slot;
      logic               odd;
      column = 12'(select_column) + 12'(k - 1);
      if (column < 0) begin
        column = '0;
      end else if (column > 12'(IMAGE_WIDTH - 1)) begin
        column = 12'(IMAGE_WIDTH - 1);
      end
      pair = 9'(column >>> 1);
      slot = pair[1:0];
      odd = column[0];
      for (int j = 0; j < 4; j++) begin
        window_next[j][k] = odd ? view[slot][j][47:24] : view[slot][j][23:0];
      end
      present[k] = tag_valid[slot] && tag_pair[slot] == pair
                   && (!shifted[slot] || (tag_row[slot] == select_row - 10'sd1 && select_ty == 6'd0));
      substituted[k] = tag_late[slot];
    end
    resident = present[0] && present[1] && present[2] && present[3];
    late_rows = substituted[0] || substituted[1] || substituted[2] || substituted[3];
    check = recovering || (xy_sample && (resident || !RECOVERY));
  end

  // Register the window at the window select stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_active <= 1'b0;
      sample_late <= 1'b0;
      issue_second <= 1'b0;
      missed <= 1'b0;
      row_late <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          window[j][k] <= '0;
        end
      end
    end else begin
      sample_strobe <= xy_sample;
      if (xy_sample) begin
        sample_active <= xy_active;
        sample_late <= RECOVERY && !resident;
      end
      if (xy_sample || recovering) begin
        window <= window_next;
      end
      issue_second <= RECOVERY ? recovering : sample_strobe;
      missed <= check && select_active && !resident;
      row_late <= check && select_active && late_rows;
    end
  end

  assign issue_first = sample_strobe && !sample_late;

endmodule

// Sample datapath after the position generator

module sample_path
  import pxr_pkg::*;
(
  input  logic               clk,
  input  logic               clk_half,
  input  logic               rst_core_n,
  input  logic               rst_half_n,

  // position generator, x and y stage
  input  logic               xy_sample,
  input  logic               xy_active,
  input  logic               xy_reverse,
  input  logic               xy_line_end,
  input  logic signed [10:0] xy_column,
  input  logic [5:0]         xy_tx,
  input  logic signed [9:0]  xy_row,
  input  logic [5:0]         xy_ty,

  // line buffer
  input  logic [8:0]         slot_line [SLOTS],
  input  logic [SLOTS-1:0]   slot_complete,
  input  logic               line_done,
  input  logic [8:0]         line_done_index,
  input  logic [47:0]        bank_rdata [BANKS],
  output logic               fill_valid,
  output logic               fill_parity,
  output logic [7:0]         fill_address,
  output logic [2:0]         fill_slot [4],

  // control and status
  input  logic               out_en,
  input  logic               test_mode,
  input  logic [23:0]        scan_out,
  output logic               missed,
  output logic               row_late,

  // laser outputs
  output logic [9:0]         las_r,
  output logic [9:0]         las_g,
  output logic [9:0]         las_b,
  output logic               las_valid
);

  logic               load_valid;
  logic [1:0]         load_slot;
  logic [8:0]         load_pair;
  logic signed [9:0]  load_row;
  logic [3:0]         load_bank [4];
  logic [3:0]         load_black;
  logic               load_late;

  logic [23:0]        window [4][4];
  logic               sample_strobe;
  logic               sample_active;
  logic               issue_first;
  logic               issue_second;
  logic signed [11:0] weight_x [4];
  logic signed [11:0] weight_y [4];

  logic               lane_valid [LANES];
  logic [1:0]         lane_column [LANES];
  logic signed [13:0] lane_value [LANES][3];

  logic [9:0]         code [3];
  logic               code_active;

  // Fill scheduler
  tile_fetch u_tile_fetch (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .xy_sample       (xy_sample),
    .xy_reverse      (xy_reverse),
    .xy_line_end     (xy_line_end),
    .xy_column       (xy_column),
    .xy_row          (xy_row),
    .slot_line       (slot_line),
    .slot_complete   (slot_complete),
    .line_done       (line_done),
    .line_done_index (line_done_index),
    .fill_valid      (fill_valid),
    .fill_parity     (fill_parity),
    .fill_address    (fill_address),
    .fill_slot       (fill_slot),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_pair       (load_pair),
    .load_row        (load_row),
    .load_bank       (load_bank),
    .load_black      (load_black),
    .load_late       (load_late)
  );

  // Cache and window select
  tile_cache u_tile_cache (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .bank_rdata    (bank_rdata),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_pair     (load_pair),
    .load_row      (load_row),
    .load_bank     (load_bank),
    .load_black    (load_black),
    .load_late     (load_late),
    .xy_sample     (xy_sample),
    .xy_active     (xy_active),
    .xy_column     (xy_column),
    .xy_row        (xy_row),
    .xy_ty         (xy_ty),
    .window        (window),
    .sample_strobe (sample_strobe),
    .sample_active (sample_active),
    .issue_first   (issue_first),
    .issue_second  (issue_second),
    .missed        (missed),
    .row_late      (row_late)
  );

  // Filter weights
  coef_gen u_coef_gen (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .xy_sample (xy_sample),
    .xy_tx     (xy_tx),
    .xy_ty     (xy_ty),
    .weight_x  (weight_x),
    .weight_y  (weight_y)
  );

  // Vertical lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vfilt_lane #(
      .LANE (lane)
    ) u_vfilt_lane (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .issue_first  (issue_first),
      .issue_second (issue_second),
      .window       (window),
      .weight_y     (weight_y),
      .column_valid (lane_valid[lane]),
      .column_index (lane_column[lane]),
      .column_value (lane_value[lane])
    );
  end

  // Horizontal filter
  hfilt u_hfilt (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .sample_strobe (sample_strobe),
    .sample_active (sample_active),
    .weight_x      (weight_x),
    .lane_valid    (lane_valid),
    .lane_column   (lane_column),
    .lane_value    (lane_value),
    .code          (code),
    .code_active   (code_active)
  );

  // Laser-code registers
  las_out u_las_out (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_n),
    .code        (code),
    .code_active (code_active),
    .out_en      (out_en),
    .test_mode   (test_mode),
    .scan_out    (scan_out),
    .las_r       (las_r),
    .las_g       (las_g),
    .las_b       (las_b),
    .las_valid   (las_valid)
  );

  // Check the latency from the x and y stage to the laser-code register
  // A sample presented with xy_sample is in the laser-code register 11 clk
  // edges later, which is edge 18 after phase_q. The check skips any window
  // that saw a reset, because a short reset leaves stale history in $past.
  let out_of_reset(depth) = $past(rst_core_n && rst_half_n, depth);

  a_sample_latency: assert property (@(posedge clk) disable iff (!rst_core_n || !rst_half_n || test_mode)
    !($past(xy_sample, 11)
      && out_of_reset(1) && out_of_reset(2) && out_of_reset(3) && out_of_reset(4)
      && out_of_reset(5) && out_of_reset(6) && out_of_reset(7) && out_of_reset(8)
      && out_of_reset(9) && out_of_reset(10) && out_of_reset(11))
    || las_valid == ($past(xy_active, 11) && $past(out_en, 2)));

endmodule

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
  logic [8:0]         load_pair;
  logic signed [9:0]  load_row;
  logic [3:0]         load_bank [4];
  logic [3:0]         load_black;
  logic               load_late;

  logic [23:0]        window [4][4];
  logic               sample_strobe;
  logic               sample_active;
  logic               plan_black;
  logic [6:0]         weight_x_outer [2];
  logic [10:0]        weight_x_inner [2];
  logic [6:0]         weight_y_outer [2];
  logic [10:0]        weight_y_inner [2];
  logic [8:0]         triple_y_outer [2];
  logic [12:0]        triple_y_inner [2];

  logic [12:0]        lane_value [LANES][3];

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
    .load_pair       (load_pair),
    .load_row        (load_row),
    .load_bank       (load_bank),
    .load_black      (load_black),
    .load_late       (load_late),
    .plan_black      (plan_black)
  );

  // Cache and window select
  tile_cache u_tile_cache (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .bank_rdata    (bank_rdata),
    .load_valid    (load_valid),
    .load_pair     (load_pair),
    .load_row      (load_row),
    .load_bank     (load_bank),
    .load_black    (load_black),
    .load_late     (load_late),
    .plan_black    (plan_black),
    .xy_sample     (xy_sample),
    .xy_active     (xy_active),
    .xy_column     (xy_column),
    .xy_row        (xy_row),
    .xy_ty         (xy_ty),
    .window        (window),
    .sample_strobe (sample_strobe),
    .sample_active (sample_active),
    .missed        (missed),
    .row_late      (row_late)
  );

  // Filter weights
  coef_gen u_coef_gen (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .xy_sample      (xy_sample),
    .xy_tx          (xy_tx),
    .xy_ty          (xy_ty),
    .weight_x_outer (weight_x_outer),
    .weight_x_inner (weight_x_inner),
    .weight_y_outer (weight_y_outer),
    .weight_y_inner (weight_y_inner),
    .triple_y_outer (triple_y_outer),
    .triple_y_inner (triple_y_inner)
  );

  // Vertical lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int RELAY_LANE = (3 - lane < LANES) ? 3 - lane : lane;

    vfilt_lane #(
      .LANE (lane)
    ) u_vfilt_lane (
      .clk           (clk),
      .rst_n         (rst_core_n),
      .sample_strobe (sample_strobe),
      .window        (window),
      .weight_outer  (weight_y_outer),
      .weight_inner  (weight_y_inner),
      .triple_outer  (triple_y_outer),
      .triple_inner  (triple_y_inner),
      .relay_value   (lane_value[RELAY_LANE]),
      .column_value  (lane_value[lane])
    );
  end

  // Horizontal filter
  hfilt u_hfilt (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .sample_strobe (sample_strobe),
    .sample_active (sample_active),
    .weight_outer  (weight_x_outer),
    .weight_inner  (weight_x_inner),
    .outer_value   (lane_value[0]),
    .inner_value   (lane_value[1]),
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
  // that saw a reset, because a short reset leaves stale history in $past,
  // and any window in which OUT_EN changed, whose edge the bench checks.
  logic out_of_reset;

  assign out_of_reset = rst_core_n && rst_half_n;

  a_sample_latency: assert property (@(posedge clk) disable iff (!rst_core_n || !rst_half_n || test_mode)
    !($past(xy_sample, 11)
      && $past(out_of_reset, 1) && $past(out_of_reset, 2) && $past(out_of_reset, 3) && $past(out_of_reset, 4)
      && $past(out_of_reset, 5) && $past(out_of_reset, 6) && $past(out_of_reset, 7) && $past(out_of_reset, 8)
      && $past(out_of_reset, 9) && $past(out_of_reset, 10) && $past(out_of_reset, 11)
      && $past(out_en, 1) == $past(out_en, 3))
    || las_valid == ($past(xy_active, 11) && $past(out_en, 2)));

endmodule

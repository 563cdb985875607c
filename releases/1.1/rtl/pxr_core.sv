// Serenje-PXR core logic

module pxr_core
  import pxr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       mir_sync,
  input  logic       vid_clk,
  input  logic [7:0] vid_r,
  input  logic [7:0] vid_g,
  input  logic [7:0] vid_b,
  input  logic       vid_hsync,
  input  logic       vid_vsync,
  input  logic       vid_de,
  output logic [9:0] las_r,
  output logic [9:0] las_g,
  output logic [9:0] las_b,
  output logic       las_valid,
  output logic       las_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  // core soft resets from the register file
  logic video_reset;
  logic core_reset;
  logic out_enable;

  // synchronized resets, bypassed to rst_n in test mode
  logic rst_clk_n;
  logic rst_video_n;
  logic rst_video_pix_n;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_spi_n;
  logic video_arst_n;
  logic core_arst_n;
  logic spi_frame_cs_n;

  // hold the soft reset bits off in test mode, so that no scan flop drives a reset during shift
  assign video_arst_n = rst_n & ~(video_reset & ~test_mode);
  assign core_arst_n = rst_n & ~(core_reset & ~test_mode);

  // select the SPI target in test mode, so that spi_cs_n does not hold its frame state in reset during shift
  assign spi_frame_cs_n = spi_cs_n & ~test_mode;

  // test clock muxes: every flop runs on clk in test mode
  logic pulse_phase;
  logic clk_half;
  logic vid_clk_muxed;
  logic spi_sck_muxed;

  clock_mux u_clk_half_mux (
    .clk0   (pulse_phase),
    .clk1   (clk),
    .select (test_mode),
    .clk    (clk_half)
  );

  clock_mux u_vid_clk_mux (
    .clk0   (vid_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk    (vid_clk_muxed)
  );

  clock_mux u_spi_sck_mux (
    .clk0   (spi_sck),
    .clk1   (clk),
    .select (test_mode),
    .clk    (spi_sck_muxed)
  );

  // divide clk by two; the divider sets the pulse cadence after every core reset
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pulse_phase <= 1'b0;
    end else begin
      pulse_phase <= ~pulse_phase;
    end
  end

  assign las_clk = clk_half;

  reset_sync u_rst_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_clk_n)
  );

  reset_sync u_rst_video (
    .clk       (clk),
    .arst_n    (video_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_video_n)
  );

  reset_sync u_rst_video_pix (
    .clk       (vid_clk_muxed),
    .arst_n    (video_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_video_pix_n)
  );

  reset_sync u_rst_core (
    .clk       (clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  reset_sync u_rst_half (
    .clk       (clk_half),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_half_n)
  );

  reset_sync u_rst_spi (
    .clk       (spi_sck_muxed),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_spi_n)
  );

  // video input and line buffer
  logic                              write_valid;
  logic [3:0]                        write_bank;
  logic [ADDRESS_BITS-1:0]           write_address;
  logic [WORD_BITS-1:0]              write_data;
  logic                              write_ready;
  logic                              buffer_clear;
  logic                              frame_start;
  logic                              line_done;
  logic [8:0]                        line_done_index;
  logic [SLOTS-1:0][8:0]             slot_line;
  logic [SLOTS-1:0]                  slot_complete;
  logic                              fifo_overflow;
  logic                              fill_valid;
  logic                              fill_parity;
  logic [ADDRESS_BITS-1:0]           fill_address;
  logic [3:0][2:0]                   fill_slot;
  logic [BANKS-1:0][WORD_BITS-1:0]   bank_rdata;
  logic                              bist_start;
  logic                              bist_busy;
  logic                              bist_done;
  logic                              bist_pass;
  logic [BANKS-1:0]                  bist_fail;

  vid_in u_vid_in (
    .vid_clk         (vid_clk_muxed),
    .vid_rst_n       (rst_video_pix_n),
    .vid_r           (vid_r),
    .vid_g           (vid_g),
    .vid_b           (vid_b),
    .vid_vsync       (vid_vsync),
    .vid_de          (vid_de),
    .clk             (clk),
    .rst_n           (rst_video_n),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .buffer_clear    (buffer_clear),
    .frame_start     (frame_start),
    .line_done       (line_done),
    .line_done_index (line_done_index),
    .slot_line       (slot_line),
    .slot_complete   (slot_complete),
    .fifo_overflow   (fifo_overflow)
  );

  lbuf u_lbuf (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .test_mode     (test_mode),
    .fill_valid    (fill_valid),
    .fill_parity   (fill_parity),
    .fill_address  (fill_address),
    .fill_slot     (fill_slot),
    .bank_rdata    (bank_rdata),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .buffer_clear  (buffer_clear),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail)
  );

  // position generator
  logic               xy_sample;
  logic               xy_active;
  logic               xy_reverse;
  logic signed [10:0] xy_column;
  logic [5:0]         xy_tx;
  logic signed [9:0]  xy_row;
  logic [5:0]         xy_ty;
  logic               xy_line_end;
  logic               locked;
  logic [15:0]        mirror_period;
  logic [15:0]        line_period;
  logic [9:0]         amplitude;
  logic [9:0]         centre;
  logic [15:0]        phase_offset;
  logic [6:0]         frame_lag;

  pos_gen u_pos_gen (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .pulse_phase     (pulse_phase),
    .mir_sync        (mir_sync),
    .frame_start     (frame_start),
    .line_done       (line_done),
    .line_done_index (line_done_index),
    .amplitude       (amplitude),
    .centre          (centre),
    .phase_offset    (phase_offset),
    .frame_lag       (frame_lag),
    .xy_sample       (xy_sample),
    .xy_active       (xy_active),
    .xy_reverse      (xy_reverse),
    .xy_column       (xy_column),
    .xy_tx           (xy_tx),
    .xy_row          (xy_row),
    .xy_ty           (xy_ty),
    .xy_line_end     (xy_line_end),
    .locked          (locked),
    .mirror_period   (mirror_period),
    .line_period     (line_period)
  );

  // fetch, cache, filters and laser outputs
  logic [8:0]  sample_slot_line [SLOTS];
  logic [47:0] sample_bank_rdata [BANKS];
  logic [2:0]  sample_fill_slot [4];
  logic [23:0] scan_out;
  logic        missed_pulse;
  logic        row_late;

  // regroup the line buffer buses for the sample path
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_line
    assign sample_slot_line[slot] = slot_line[slot];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_rdata
    assign sample_bank_rdata[bank] = bank_rdata[bank];
  end

  for (genvar row = 0; row < 4; row++) begin : g_fill_slot
    assign fill_slot[row] = sample_fill_slot[row];
  end

  // scan chain ends, tied low until the flow's scan stitching moves each tie's load onto its chain's last flop
  for (genvar chain = 0; chain < 24; chain++) begin : g_scan_out
    (* keep *) sg13g2_tielo u_scan_tie (
      .L_LO (scan_out[chain])
    );
  end

  sample_path u_sample_path (
    .clk             (clk),
    .clk_half        (clk_half),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .xy_sample       (xy_sample),
    .xy_active       (xy_active),
    .xy_reverse      (xy_reverse),
    .xy_line_end     (xy_line_end),
    .xy_column       (xy_column),
    .xy_tx           (xy_tx),
    .xy_row          (xy_row),
    .xy_ty           (xy_ty),
    .slot_line       (sample_slot_line),
    .slot_complete   (slot_complete),
    .line_done       (line_done),
    .line_done_index (line_done_index),
    .bank_rdata      (sample_bank_rdata),
    .fill_valid      (fill_valid),
    .fill_parity     (fill_parity),
    .fill_address    (fill_address),
    .fill_slot       (sample_fill_slot),
    .out_en          (out_enable),
    .test_mode       (test_mode),
    .scan_out        (scan_out),
    .missed          (missed_pulse),
    .row_late        (row_late),
    .las_r           (las_r),
    .las_g           (las_g),
    .las_b           (las_b),
    .las_valid       (las_valid)
  );

  // register file behind the SPI target
  spi_regs u_spi_regs (
    .clk           (clk),
    .rst_clk_n     (rst_clk_n),
    .spi_sck       (spi_sck_muxed),
    .rst_n         (rst_n),
    .rst_spi_n     (rst_spi_n),
    .spi_cs_n      (spi_frame_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .out_enable    (out_enable),
    .video_reset   (video_reset),
    .core_reset    (core_reset),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail),
    .amplitude     (amplitude),
    .centre        (centre),
    .phase_offset  (phase_offset),
    .frame_lag     (frame_lag),
    .locked        (locked),
    .row_late      (row_late),
    .fifo_overflow (fifo_overflow),
    .missed_pulse  (missed_pulse),
    .mirror_period (mirror_period),
    .line_period   (line_period)
  );

endmodule

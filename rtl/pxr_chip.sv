// Serenje-PXR chip with pad ring

module pxr_chip (
  input  logic [7:0] vid_r,
  input  logic [7:0] vid_g,
  input  logic [7:0] vid_b,
  input  logic       vid_hsync,
  input  logic       vid_vsync,
  input  logic       vid_de,
  input  logic       vid_clk,
  output logic [9:0] las_r,
  output logic [9:0] las_g,
  output logic [9:0] las_b,
  output logic       las_valid,
  output logic       las_clk,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mir_sync,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  logic [7:0] vid_r_core;
  logic [7:0] vid_g_core;
  logic [7:0] vid_b_core;
  logic       vid_hsync_core;
  logic       vid_vsync_core;
  logic       vid_de_core;
  logic       vid_clk_core;
  logic [9:0] las_r_core;
  logic [9:0] las_g_core;
  logic [9:0] las_b_core;
  logic       las_valid_core;
  logic       las_clk_core;
  logic       clk_core;
  logic       rst_n_core;
  logic       mir_sync_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;

  // west: video inputs
  (* keep *) sg13g2_IOPadIn u_pad_vid_b_0 (
    .pad (vid_b[0]),
    .p2c (vid_b_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_1 (
    .pad (vid_b[1]),
    .p2c (vid_b_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_2 (
    .pad (vid_b[2]),
    .p2c (vid_b_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_3 (
    .pad (vid_b[3]),
    .p2c (vid_b_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_4 (
    .pad (vid_b[4]),
    .p2c (vid_b_core[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_5 (
    .pad (vid_b[5]),
    .p2c (vid_b_core[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_6 (
    .pad (vid_b[6]),
    .p2c (vid_b_core[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_b_7 (
    .pad (vid_b[7]),
    .p2c (vid_b_core[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_0 (
    .pad (vid_g[0]),
    .p2c (vid_g_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_1 (
    .pad (vid_g[1]),
    .p2c (vid_g_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_2 (
    .pad (vid_g[2]),
    .p2c (vid_g_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_3 (
    .pad (vid_g[3]),
    .p2c (vid_g_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_4 (
    .pad (vid_g[4]),
    .p2c (vid_g_core[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_5 (
    .pad (vid_g[5]),
    .p2c (vid_g_core[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_6 (
    .pad (vid_g[6]),
    .p2c (vid_g_core[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_g_7 (
    .pad (vid_g[7]),
    .p2c (vid_g_core[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_0 (
    .pad (vid_r[0]),
    .p2c (vid_r_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_1 (
    .pad (vid_r[1]),
    .p2c (vid_r_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_2 (
    .pad (vid_r[2]),
    .p2c (vid_r_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_3 (
    .pad (vid_r[3]),
    .p2c (vid_r_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_4 (
    .pad (vid_r[4]),
    .p2c (vid_r_core[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_5 (
    .pad (vid_r[5]),
    .p2c (vid_r_core[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_6 (
    .pad (vid_r[6]),
    .p2c (vid_r_core[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_r_7 (
    .pad (vid_r[7]),
    .p2c (vid_r_core[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_hsync (
    .pad (vid_hsync),
    .p2c (vid_hsync_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_vsync (
    .pad (vid_vsync),
    .p2c (vid_vsync_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_de (
    .pad (vid_de),
    .p2c (vid_de_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_clk (
    .pad (vid_clk),
    .p2c (vid_clk_core)
  );

  // east: laser outputs, strong drivers for the 10 pF board load
  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_0 (
    .pad (las_b[0]),
    .c2p (las_b_core[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_1 (
    .pad (las_b[1]),
    .c2p (las_b_core[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_2 (
    .pad (las_b[2]),
    .c2p (las_b_core[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_3 (
    .pad (las_b[3]),
    .c2p (las_b_core[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_4 (
    .pad (las_b[4]),
    .c2p (las_b_core[4])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_5 (
    .pad (las_b[5]),
    .c2p (las_b_core[5])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_6 (
    .pad (las_b[6]),
    .c2p (las_b_core[6])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_7 (
    .pad (las_b[7]),
    .c2p (las_b_core[7])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_8 (
    .pad (las_b[8]),
    .c2p (las_b_core[8])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_b_9 (
    .pad (las_b[9]),
    .c2p (las_b_core[9])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_0 (
    .pad (las_g[0]),
    .c2p (las_g_core[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_1 (
    .pad (las_g[1]),
    .c2p (las_g_core[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_2 (
    .pad (las_g[2]),
    .c2p (las_g_core[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_3 (
    .pad (las_g[3]),
    .c2p (las_g_core[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_4 (
    .pad (las_g[4]),
    .c2p (las_g_core[4])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_5 (
    .pad (las_g[5]),
    .c2p (las_g_core[5])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_6 (
    .pad (las_g[6]),
    .c2p (las_g_core[6])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_7 (
    .pad (las_g[7]),
    .c2p (las_g_core[7])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_8 (
    .pad (las_g[8]),
    .c2p (las_g_core[8])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_g_9 (
    .pad (las_g[9]),
    .c2p (las_g_core[9])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_0 (
    .pad (las_r[0]),
    .c2p (las_r_core[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_1 (
    .pad (las_r[1]),
    .c2p (las_r_core[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_2 (
    .pad (las_r[2]),
    .c2p (las_r_core[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_3 (
    .pad (las_r[3]),
    .c2p (las_r_core[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_4 (
    .pad (las_r[4]),
    .c2p (las_r_core[4])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_5 (
    .pad (las_r[5]),
    .c2p (las_r_core[5])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_6 (
    .pad (las_r[6]),
    .c2p (las_r_core[6])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_7 (
    .pad (las_r[7]),
    .c2p (las_r_core[7])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_8 (
    .pad (las_r[8]),
    .c2p (las_r_core[8])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_r_9 (
    .pad (las_r[9]),
    .c2p (las_r_core[9])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_valid (
    .pad (las_valid),
    .c2p (las_valid_core)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_las_clk (
    .pad (las_clk),
    .c2p (las_clk_core)
  );

  // north: clock, reset, mirror sync and test control
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_mir_sync (
    .pad (mir_sync),
    .p2c (mir_sync_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // south: SPI target
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  (* keep *) sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // core supply pads: three pairs west, one pair north, one pair south
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();

  // I/O supply pads: two pairs beside the laser outputs, one pair on each other side
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  pxr_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .mir_sync   (mir_sync_core),
    .vid_clk    (vid_clk_core),
    .vid_r      (vid_r_core),
    .vid_g      (vid_g_core),
    .vid_b      (vid_b_core),
    .vid_hsync  (vid_hsync_core),
    .vid_vsync  (vid_vsync_core),
    .vid_de     (vid_de_core),
    .las_r      (las_r_core),
    .las_g      (las_g_core),
    .las_b      (las_b_core),
    .las_valid  (las_valid_core),
    .las_clk    (las_clk_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core)
  );

endmodule

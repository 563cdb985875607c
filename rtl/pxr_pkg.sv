// Serenje-PXR shared parameters

package pxr_pkg;

  // vertical filter lanes, 2 to 4
  localparam int LANES = 2;

  // source raster
  localparam int IMAGE_WIDTH = 848;
  localparam int IMAGE_HEIGHT = 480;
  localparam int PAIRS_PER_LINE = 424;

  // line buffer
  localparam int BANKS = 14;
  localparam int SLOTS = 7;
  localparam int WORD_BITS = 48;
  localparam int ADDRESS_BITS = 8;
  localparam int FILL_LATENCY = 3;

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONFIG = 7'h01;
  localparam logic [6:0] REG_CTRL = 7'h02;
  localparam logic [6:0] REG_BIST_CTRL = 7'h03;
  localparam logic [6:0] REG_BIST_STATUS = 7'h04;
  localparam logic [6:0] REG_BIST_FAIL = 7'h05;
  localparam logic [6:0] REG_AMPLITUDE = 7'h08;
  localparam logic [6:0] REG_CENTRE = 7'h09;
  localparam logic [6:0] REG_PHASE_OFFSET = 7'h0A;
  localparam logic [6:0] REG_FRAME_LAG = 7'h0B;
  localparam logic [6:0] REG_STATUS = 7'h0C;
  localparam logic [6:0] REG_MISSED_COUNT = 7'h0D;
  localparam logic [6:0] REG_MIRROR_PERIOD = 7'h0E;
  localparam logic [6:0] REG_LINE_PERIOD = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'h5058;

  // geometry register ranges and reset values
  localparam int AMPLITUDE_MIN = 426;
  localparam int AMPLITUDE_MAX = 572;
  localparam int AMPLITUDE_RESET = 512;
  localparam int CENTRE_MIN = 279;
  localparam int CENTRE_MAX = 569;
  localparam int CENTRE_RESET = 424;
  localparam int FRAME_LAG_MIN = 32;
  localparam int FRAME_LAG_MAX = 96;
  localparam int FRAME_LAG_RESET = 64;

  // latency of 18 clocks, the capture on the next las_clk edge (2), the output pad (0.55) and the
  // mir_sync synchronizer and edge detection (3.5), in 2^-22 of a mirror period
  localparam logic [15:0] PHASE_OFFSET_RESET = 16'd11621;

endpackage

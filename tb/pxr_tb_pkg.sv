// Testbench register map and images

package pxr_tb_pkg;

  // register addresses
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
  localparam logic [6:0] ADDRESS_CTRL = 7'h02;
  localparam logic [6:0] ADDRESS_BIST_CTRL = 7'h03;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h05;
  localparam logic [6:0] ADDRESS_AMPLITUDE = 7'h08;
  localparam logic [6:0] ADDRESS_CENTRE = 7'h09;
  localparam logic [6:0] ADDRESS_PHASE_OFFSET = 7'h0A;
  localparam logic [6:0] ADDRESS_FRAME_LAG = 7'h0B;
  localparam logic [6:0] ADDRESS_STATUS = 7'h0C;
  localparam logic [6:0] ADDRESS_MISSED_COUNT = 7'h0D;
  localparam logic [6:0] ADDRESS_MIRROR_PERIOD = 7'h0E;
  localparam logic [6:0] ADDRESS_LINE_PERIOD = 7'h0F;

  // register fields
  localparam logic [15:0] ID_VALUE = 16'h5058;
  localparam logic [15:0] CTRL_OUT_EN = 16'h0001;
  localparam logic [15:0] CTRL_VID_RESET = 16'h0002;
  localparam logic [15:0] CTRL_CORE_RESET = 16'h0004;
  localparam logic [15:0] BIST_START = 16'h0001;
  localparam logic [15:0] BIST_BUSY = 16'h0001;
  localparam logic [15:0] BIST_DONE = 16'h0002;
  localparam logic [15:0] BIST_PASS = 16'h0004;
  localparam logic [15:0] STATUS_LOCKED = 16'h0001;
  localparam logic [15:0] STATUS_ROW_LATE = 16'h0002;
  localparam logic [15:0] STATUS_FIFO_OVERFLOW = 16'h0004;
  localparam logic [15:0] STATUS_MISSED = 16'h0008;
  localparam logic [15:0] STATUS_STICKY = 16'h000E;

  // geometry ranges and reset values
  localparam int AMPLITUDE_MIN = 426;
  localparam int AMPLITUDE_MAX = 572;
  localparam int AMPLITUDE_RESET = 512;
  localparam int CENTRE_MIN = 279;
  localparam int CENTRE_MAX = 569;
  localparam int CENTRE_RESET = 424;
  localparam int FRAME_LAG_MIN = 32;
  localparam int FRAME_LAG_MAX = 96;
  localparam int FRAME_LAG_RESET = 64;

  // phase offset default: latency plus capture edge (2), pad (0.55) and synchronizer (3.5), in 2^-22 periods
  localparam real NOMINAL_PERIOD_CLOCKS = 8680.56;
  localparam real OFFSET_EXTRA_CLOCKS = 6.05;
  localparam int LATENCY_MAX = 18;

  // source raster
  localparam int IMAGE_WIDTH = 848;
  localparam int IMAGE_HEIGHT = 480;

  typedef enum int {
    IMAGE_CHECKER,
    IMAGE_COLUMNS,
    IMAGE_ROWS
  } image_t;

  // pixel of a test image as {R, G, B}
  function automatic logic [23:0] pixel(image_t image, int x, int y);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    case (image)
      IMAGE_CHECKER: begin
        red = ((x ^ y) & 1) != 0 ? 8'd255 : 8'd0;
        green = red;
        blue = red;
      end
      IMAGE_COLUMNS: begin
        red = 8'((x * 7) & 255);
        green = 8'((x >> 2) & 255);
        blue = 8'((255 - x) & 255);
      end
      default: begin
        red = 8'((y * 5) & 255);
        green = 8'((y >> 1) & 255);
        blue = 8'd128;
      end
    endcase
    return {red, green, blue};
  endfunction

  // divide and round half away from zero
  function automatic int divide_round(int numerator, int denominator);
    int magnitude;
    magnitude = ((numerator < 0 ? -numerator : numerator) * 2 + denominator) / (2 * denominator);
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  // Catmull-Rom weight k of fraction n/64, scale 1024
  function automatic int weight(int n, int k);
    int n2;
    int n3;
    int w0;
    int w2;
    int w3;
    n2 = n * n;
    n3 = n2 * n;
    w0 = divide_round(-n3 + 128 * n2 - 4096 * n, 512);
    w2 = divide_round(-3 * n3 + 256 * n2 + 4096 * n, 512);
    w3 = divide_round(n3 - 64 * n2, 512);
    case (k)
      0: return w0;
      2: return w2;
      3: return w3;
      default: return 1024 - w0 - w2 - w3;
    endcase
  endfunction

  // laser code of one color of an image that is the same in every column
  // Window row k is read from source line lines[k], or is black where that is negative.
  function automatic int row_image_code(image_t image, int lines [4], int ty, int color);
    longint vertical;
    longint filtered;
    logic [23:0] value;
    vertical = 0;
    for (int k = 0; k < 4; k++) begin
      value = lines[k] < 0 ? 24'h000000 : pixel(image, 0, lines[k]);
      vertical += longint'(weight(ty, k)) * longint'(value[8 * color +: 8]);
    end
    filtered = (vertical + 32) >>> 6;
    filtered = (1024 * filtered + 2048) >>> 12;
    if (filtered < 0) filtered = 0;
    if (filtered > 1023) filtered = 1023;
    return int'(filtered);
  endfunction

  // interpolated cosine, scale 65536
  function automatic longint cosine(logic [31:0] phase);
    longint table_low;
    longint table_high;
    longint fraction;
    table_low = longint'($rtoi($floor(65536.0 * $cos(2.0 * 3.14159265358979 * real'(phase[31:24]) / 256.0) + 0.5)));
    table_high = longint'($rtoi($floor(65536.0 * $cos(2.0 * 3.14159265358979 * real'(int'(phase[31:24]) + 1) / 256.0) + 0.5)));
    fraction = longint'(phase[23:14]);
    return table_low + (((table_high - table_low) * fraction) >>> 10);
  endfunction

  // source x in Q.16 pixels at a phase
  function automatic longint position16(logic [31:0] phase, int amplitude, int centre);
    return (longint'(centre) <<< 16) - longint'(amplitude) * cosine(phase);
  endfunction

  // smallest phase of the forward half whose x reaches the target
  function automatic longint window_edge(int amplitude, int centre, longint target16);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = 64'h8000_0000;
    while (low < high) begin
      middle = (low + high) >> 1;
      if (position16(32'(middle), amplitude, centre) >= target16) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // centre after the joint rule applied at the shadow load
  function automatic int joint_centre(int amplitude, int centre);
    int margin;
    margin = amplitude - AMPLITUDE_MIN - 1;
    if (margin < 0) margin = 0;
    if (centre < CENTRE_RESET - margin) return CENTRE_RESET - margin;
    if (centre > CENTRE_RESET + margin) return CENTRE_RESET + margin;
    return centre;
  endfunction

  // register write clamps
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

endpackage

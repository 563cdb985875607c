// Video source

module video_source (
  input  logic       vid_clk,
  output logic [7:0] vid_r,
  output logic [7:0] vid_g,
  output logic [7:0] vid_b,
  output logic       vid_hsync,
  output logic       vid_vsync,
  output logic       vid_de
);

  import pxr_tb_pkg::*;

  localparam int LINE_PIXELS = 1051;
  localparam int HSYNC_START = 896;
  localparam int HSYNC_END = 928;
  localparam int VSYNC_START = 848;
  localparam real INPUT_DELAY_NS = 3.0;
  localparam int LINE_RECORDS = 4096;

  // settings, taken at each frame start
  image_t image = IMAGE_COLUMNS;
  int active_lines = 20;
  int cut_residue = 6;

  // vsync stays high over this many active lines after the blank line that raises it
  int vsync_lines = 0;

  // blank pixels added to the end of every second active line
  int stretch_pixels = 0;

  // pixels per line, and the pixels with vid_de high in every odd source line (0 keeps them full)
  // A short line keeps the full line's blanking.
  int line_pixels = LINE_PIXELS;
  int short_pixels = 0;

  // frame control
  int start_countdown = 0;
  bit running = 0;
  bit next_frame_requested = 0;

  // frame and line record
  int frames = 0;
  int lines_sent = 0;
  int lines_captured = 0;
  int lines_started = 0;
  image_t frame_image = IMAGE_COLUMNS;
  int frame_lines = 0;
  int frame_vsync_lines = 0;
  int frame_stretch_pixels = 0;
  int frame_line_pixels = LINE_PIXELS;
  int frame_short_pixels = 0;
  int line_in_frame = 0;
  int pixel_index = 0;
  bit capture_pending = 0;
  bit start_pending = 0;
  int line_number [LINE_RECORDS];
  image_t line_image [LINE_RECORDS];
  int started_number [LINE_RECORDS];
  image_t started_image [LINE_RECORDS];

  // start from rest with vsync rising, captured at the given vid_clk edge from now
  task automatic start_frame(input int edges);
    start_countdown = edges;
  endtask

  // end the current frame after its current line
  task automatic request_next_frame();
    next_frame_requested = 1;
  endtask

  // stop at once and hold every input low
  task automatic stop();
    running = 0;
    start_countdown = 0;
    next_frame_requested = 0;
    capture_pending = 0;
    start_pending = 0;
  endtask

  task automatic drive_idle();
    vid_r = '0;
    vid_g = '0;
    vid_b = '0;
    vid_hsync = 1'b0;
    vid_vsync = 1'b0;
    vid_de = 1'b0;
  endtask

  initial begin
    drive_idle();
  end

  // pixels with vid_de high in a line of the frame, counting the blank line 0
  function automatic int width_of(input int line);
    if (line == 0) return 0;
    if (frame_short_pixels > 0 && line % 2 == 0) return frame_short_pixels;
    return IMAGE_WIDTH;
  endfunction

  // length of a line of the frame in pixel clocks
  function automatic int length_of(input int line);
    int length;
    length = frame_line_pixels;
    if (line > 0 && width_of(line) < IMAGE_WIDTH) length = width_of(line) + frame_line_pixels - IMAGE_WIDTH;
    if (line % 2 == 1) length += frame_stretch_pixels;
    return length;
  endfunction

  // advance one pixel clock; line 0 of a frame is the blank line that carries vsync
  always @(posedge vid_clk) begin
    logic [23:0] value;

    // count the line whose first pair or last pixel this edge captured
    if (start_pending) begin
      start_pending = 0;
      lines_started++;
    end
    if (capture_pending) begin
      capture_pending = 0;
      lines_captured++;
    end

    if (start_countdown > 0) begin
      start_countdown--;
      if (start_countdown == 0) begin
        running = 1;
        line_in_frame = 0;
        pixel_index = VSYNC_START;
      end
    end

    // cut the frame in the blanking after an active line of the chosen residue modulo 7
    if (running && next_frame_requested && line_in_frame > 0 && (line_in_frame - 1) % 7 == cut_residue
        && pixel_index == VSYNC_START) begin
      next_frame_requested = 0;
      line_in_frame = 0;
    end

    if (running) begin
      if (line_in_frame == 0 && pixel_index == VSYNC_START) begin
        frame_image = image;
        frame_lines = active_lines;
        frame_vsync_lines = vsync_lines;
        frame_stretch_pixels = stretch_pixels;
        frame_line_pixels = line_pixels;
        frame_short_pixels = short_pixels;
        frames++;
      end

      #(INPUT_DELAY_NS);
      vid_hsync = pixel_index >= HSYNC_START && pixel_index < HSYNC_END;
      vid_vsync = (line_in_frame == 0 && pixel_index >= VSYNC_START)
                  || (line_in_frame > 0 && line_in_frame < frame_vsync_lines)
                  || (line_in_frame > 0 && line_in_frame == frame_vsync_lines && pixel_index < VSYNC_START);
      vid_de = pixel_index < width_of(line_in_frame);
      value = pixel(frame_image, pixel_index, line_in_frame - 1);
      vid_r = vid_de ? value[23:16] : 8'd0;
      vid_g = vid_de ? value[15:8] : 8'd0;
      vid_b = vid_de ? value[7:0] : 8'd0;

      if (vid_de && pixel_index == 1) begin
        started_number[lines_started % LINE_RECORDS] = line_in_frame - 1;
        started_image[lines_started % LINE_RECORDS] = frame_image;
        start_pending = 1;
      end
      if (vid_de && pixel_index == IMAGE_WIDTH - 1) begin
        line_number[lines_sent % LINE_RECORDS] = line_in_frame - 1;
        line_image[lines_sent % LINE_RECORDS] = frame_image;
        lines_sent++;
        capture_pending = 1;
      end

      pixel_index++;
      if (pixel_index == length_of(line_in_frame)) begin
        pixel_index = 0;
        line_in_frame++;
        if (line_in_frame > frame_lines) begin
          line_in_frame = 0;
        end
      end
    end else begin
      drive_idle();
    end
  end

endmodule

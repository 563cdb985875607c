// Serenje-PXR chip testbench

module pxr_chip_tb;

  import pxr_tb_pkg::*;

  localparam real VID_PERIOD_NS = 30.03;
  localparam int LINE_PIXELS = 1051;

  // shortest rst_n pulse
  localparam real RESET_MIN_NS = 30.0;

  // a soft reset ends at most this many clk cycles after the last rising spi_sck edge of the CTRL write
  localparam int SOFT_RELEASE_CLOCKS = 6;

  // frames of the bench end on a line that is 6 modulo 7: the rows read at a frame's end then never
  // share a slot with the next frame's line 0, at any lag
  localparam int FRAME_LINES = 28;

  // first mirror rise after edge 0 and the nominal period pair, as in the vector scenarios
  localparam int MIRROR_FIRST = 1000;

  // video line starts are placed this far into a mirror line
  localparam int LINE_START_PLACE = 1085;

  // Placed here instead, a line's last pair arrives in the middle of a drawn mirror line: 848 pixels
  // take 3502 clk cycles, and the drawn part of a mirror line is centred at 2170 at the reset geometry.
  localparam int DONE_MID_LINE_PLACE = 3000;

  // Line starts: the loop error is at most 0.29 clk settled, 2/7 either way from periods that alternate by
  // one clock, and 2.6 d after a history fill from a period d off the mean (d <= 0.5 here): 1.9 clk in all.
  // The first sample of a line falls in a 2-clk slot, +-1 edge about the expected place.
  localparam int PLACE_TOLERANCE = 3;

  // after a frame starts, rows are drawn again within this many clk edges at any lag
  localparam int DRAWN_AFTER_VSYNC = 19530;

  localparam int WATCHDOG_EDGES = 800000;
  localparam int MISSED_WATCHDOG_EDGES = 4000000;
  localparam int MISSED_LIMIT_EDGES = 3800000;

  // BUSY falls 5125 cycles after it rises, and it rises 1 to 6 clk cycles after edge 32 of the START write
  localparam int BIST_CYCLES = 5125;
  localparam int BIST_END_EARLIEST = BIST_CYCLES + 1;
  localparam int BIST_END_LATEST = BIST_CYCLES + 6;

  // a read takes the register 2 to 5 clk cycles after its edge 8
  localparam int READ_TAKEN_EARLIEST = 2;
  localparam int READ_TAKEN_LATEST = 5;
  localparam int READ_MARGIN = 4;

  // the next frame's line 0 overwrites slot 0 at about 846 clk edges after its vsync
  localparam int STAND_IN_FROM = 1100;
  localparam int STAND_IN_TO = 6400;

  // frames of 8 lines wrap onto slot 0 while their last rows are drawn; line 0 is done and the rows
  // are dark again by this many clk edges after vsync
  localparam int WRAP_FRAME_LINES = 8;
  localparam int WRAP_CHECKED_TO = 5200;

  // BIST started 200 pixels into line 6 of a 20-line frame; line 7's line_done moves the window
  // in a drawn mirror line, and its rows are black from this many clk edges after line 7 is captured
  localparam int BIST_FRAME_LINES = 20;
  localparam int BIST_FRAME_LAG = 40;
  localparam int BIST_LINE = 6;
  localparam int BIST_PIXEL = 200;
  localparam int BLACK_AFTER_CAPTURE = 300;
  localparam int MISSED_READ_PIXEL = 300;

  // every second line 0.6 lines late
  localparam int STRETCH_PIXELS = 630;

  // full lines with 8 blank pixels, and odd source lines of 8 pixels, for the missed-pulse count
  localparam int COMPACT_LINE_PIXELS = 856;
  localparam int SHORT_LINE_PIXELS = 8;

  // MISSED_COUNT is read this often until it passes bit 12
  localparam int MISSED_READ_EDGES = 40000;
  localparam int MISSED_TARGET = 4097;

  // clocks and pins
  real clk_period_ns = 7.2727;
  logic clk = 1'b0;
  logic vid_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] vid_r;
  logic [7:0] vid_g;
  logic [7:0] vid_b;
  logic vid_hsync;
  logic vid_vsync;
  logic vid_de;
  logic [9:0] las_r;
  logic [9:0] las_g;
  logic [9:0] las_b;
  logic las_valid;
  logic las_clk;
  logic mir_sync;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;

  // run state
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int latency = LATENCY_MAX;
  int lanes = 2;
  logic [15:0] offset_default = 16'h2D65;
  longint release_edge = 0;

  pxr_chip dut (
    .vid_r     (vid_r),
    .vid_g     (vid_g),
    .vid_b     (vid_b),
    .vid_hsync (vid_hsync),
    .vid_vsync (vid_vsync),
    .vid_de    (vid_de),
    .vid_clk   (vid_clk),
    .las_r     (las_r),
    .las_g     (las_g),
    .las_b     (las_b),
    .las_valid (las_valid),
    .las_clk   (las_clk),
    .clk       (clk),
    .rst_n     (rst_n),
    .mir_sync  (mir_sync),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  video_source u_video (
    .vid_clk   (vid_clk),
    .vid_r     (vid_r),
    .vid_g     (vid_g),
    .vid_b     (vid_b),
    .vid_hsync (vid_hsync),
    .vid_vsync (vid_vsync),
    .vid_de    (vid_de)
  );

  mirror_source u_mirror (
    .clk      (clk),
    .mir_sync (mir_sync)
  );

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  laser_monitor u_monitor (
    .clk       (clk),
    .las_r     (las_r),
    .las_g     (las_g),
    .las_b     (las_b),
    .las_valid (las_valid),
    .las_clk   (las_clk)
  );

  code_vectors u_vectors (
    .clk       (clk),
    .las_r     (las_r),
    .las_g     (las_g),
    .las_b     (las_b),
    .las_valid (las_valid)
  );

  row_checker u_rows (
    .clk       (clk),
    .las_r     (las_r),
    .las_g     (las_g),
    .las_b     (las_b),
    .las_valid (las_valid),
    .las_clk   (las_clk)
  );

  // core clock from +period_ns; it stops low while clk_running is 0 and restarts with a rising edge at the
  // moment clk_running is set again
  bit clk_running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.2727;
    forever begin
      if (!clk_running && !clk) begin
        wait (clk_running);
        clk = 1'b1;
      end
      #(clk_period_ns / 2.0);
      if (clk_running || clk) clk = ~clk;
    end
  end

  // assert rst_n before the first clock edge
  initial begin
    #0.5;
    rst_n = 1'b0;
  end

  // pixel clock, its phase to clk drawn from the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #(1.0 + real'($urandom_range(0, 29000)) / 1000.0);
    forever #(VID_PERIOD_NS / 2.0) vid_clk = ~vid_clk;
  end

  // hand each started and captured line to the row reference
  int starts_forwarded = 0;
  int lines_forwarded = 0;
  int frames_seen = 0;
  longint last_vsync_edge = -1;

  always @(posedge clk) begin
    while (starts_forwarded < u_video.lines_started) begin
      u_rows.line_started(u_video.started_number[starts_forwarded % 4096], u_video.started_image[starts_forwarded % 4096]);
      starts_forwarded++;
    end
    while (lines_forwarded < u_video.lines_captured) begin
      u_rows.line_captured(u_video.line_number[lines_forwarded % 4096], u_video.line_image[lines_forwarded % 4096]);
      lines_forwarded++;
    end
    if (frames_seen != u_video.frames) begin
      frames_seen = u_video.frames;
      last_vsync_edge = edges();
    end
  end

  // watchdog
  initial begin
    #1.0;
    #(real'(test_name == "missed_count" ? MISSED_WATCHDOG_EDGES : WATCHDOG_EDGES) * clk_period_ns);
    fail("watchdog: the test did not finish");
    finish_run();
  end

  // common steps

  function automatic longint edges();
    return u_mirror.edge_count;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: %t edge %0d: %s", $realtime, edges(), text);
  endtask

  // wait until the given clk rising edge has passed
  task automatic wait_edge(input longint target);
    while (edges() < target) @(negedge clk);
  endtask

  task automatic wait_edges(input longint count);
    wait_edge(edges() + count);
  endtask

  // wait for the next frame's vsync
  task automatic wait_frame_start(output longint vsync_edge);
    longint from_edge;
    from_edge = edges();
    while (!(last_vsync_edge > from_edge)) @(negedge clk);
    vsync_edge = last_vsync_edge;
  endtask

  // wait until the video source drives the given pixel of a source line
  task automatic wait_pixel(input int line, input int pixel);
    while (!(u_video.line_in_frame == line + 1 && u_video.pixel_index >= pixel)) @(negedge clk);
  endtask

  // wait until the last pixel of a source line has been captured
  task automatic wait_captured(input int line);
    while (u_video.line_number[(u_video.lines_captured - 1) % 4096] != line) @(negedge clk);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string label);
    logic [15:0] data;
    u_spi.read(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", label, address, data, expected));
  endtask

  task automatic expect_field(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected, input string label);
    logic [15:0] data;
    u_spi.read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", label, address, data, expected, mask));
    end
  endtask

  task automatic expect_range(input logic [6:0] address, input int low, input int high, input string label);
    logic [15:0] data;
    u_spi.read(address, data);
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("%s: register 0x%02h reads %0d, expected %0d to %0d", label, address, data, low, high));
    end
  endtask

  // start a read whose edge 8 falls at the given time
  task automatic read_with_edge_8_at(input realtime edge_time, input logic [6:0] address, output logic [15:0] data);
    realtime start;
    start = edge_time - u_spi.select_setup_ns - 14.0 * u_spi.half_period_ns;
    if ($realtime > start) fail($sformatf("read of 0x%02h starts %.1f ns late", address, $realtime - start));
    if ($realtime < start) #(start - $realtime);
    read_register(address, data);
  endtask

  // take a sample start edge after every reset has ended
  task automatic find_edge_zero(output longint edge_zero);
    do @(negedge clk); while (las_clk !== 1'b1);
    edge_zero = edges();
  endtask

  // power-on reset: every flop starts in a random state, so the reset is held while clk, vid_clk
  // and a few spi_sck edges pass; a simulator only applies an asynchronous reset on its edge
  task automatic power_on();
    rst_n = 1'b0;
    u_monitor.expect_dark = 1;
    u_spi.clock_deselected(4);
    #(real'($urandom_range(0, 60000)) / 1000.0);
    rst_n = 1'b1;
    release_edge = edges();
    u_rows.clear_lines();
  endtask

  // hold rst_n low for its minimum length, released at a random phase of every clock
  task automatic pulse_rst_n();
    #(real'($urandom_range(0, 60000)) / 1000.0);
    rst_n = 1'b0;
    u_monitor.expect_dark = 1;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    release_edge = edges();
    u_rows.clear_lines();
  endtask

  // input line period in clk cycles
  function automatic real line_clocks();
    return real'(LINE_PIXELS) * VID_PERIOD_NS / clk_period_ns;
  endfunction

  function automatic real mean_period(input int periods [8], input int count);
    real total;
    total = 0.0;
    for (int i = 0; i < count; i++) total += real'(periods[i]);
    return total / real'(count);
  endfunction

  // derive the latency from the reset value of PHASE_OFFSET
  task automatic take_latency(input logic [15:0] offset);
    bit found;
    found = 0;
    for (int candidate = 1; candidate <= LATENCY_MAX; candidate++) begin
      if (int'(offset) == int'($floor((real'(candidate) + OFFSET_EXTRA_CLOCKS) / NOMINAL_PERIOD_CLOCKS * 4194304.0 + 0.5))) begin
        latency = candidate;
        found = 1;
      end
    end
    if (!found) fail($sformatf("PHASE_OFFSET reset value 0x%04h fits no latency of 1 to %0d clocks", offset, LATENCY_MAX));
    if (latency % 2 != 0) fail($sformatf("latency %0d is not a whole number of pulses", latency));
    offset_default = offset;
    u_rows.latency = latency;
  endtask

  // start a frame whose line 0 begins a set distance into a mirror line
  task automatic place_frame(input image_t image, input int lines, input longint first_rise, input real period,
                             input int place = LINE_START_PLACE);
    longint target;
    longint half;
    int pixel_clocks;
    int frames;
    half = longint'(period / 2.0);
    target = first_rise + 2 + place;
    while (target < edges() + 1200) target += half;
    u_video.stop();
    u_video.image = image;
    u_video.active_lines = lines;
    pixel_clocks = int'(real'(target - edges()) * clk_period_ns / VID_PERIOD_NS) - 204;
    frames = u_video.frames;
    u_video.start_frame(pixel_clocks);
    while (!(frames_seen > frames)) @(negedge clk);
  endtask

  // wait for LOCKED, polling STATUS
  task automatic wait_locked(input longint limit);
    logic [15:0] status;
    status = '0;
    while (!status[0] && edges() < limit) begin
      wait_edges(2000);
      read_register(ADDRESS_STATUS, status);
    end
    if (!status[0]) fail("LOCKED never set");
  endtask

  // switch the outputs on or off
  task automatic set_control(input logic [15:0] value);
    u_monitor.allow_changes = 1;
    if (value[0]) u_monitor.expect_dark = 0;
    write_register(ADDRESS_CTRL, value);
    wait_edges(16);
    u_monitor.allow_changes = 0;
    u_monitor.expect_dark = !value[0];
  endtask

  // drawn lines against the geometry: length and place of every run of valid samples

  int runs_checked = 0;
  real place_low = 1.0e9;
  real place_high = -1.0e9;

  task automatic check_runs(input longint from_edge, input longint to_edge, input int amplitude, input int centre,
                            input logic [15:0] offset, input real period);
    longint left;
    longint right;
    real step;
    real width;
    real offset_phase;
    real expected_first;
    real phase;
    longint rise;
    longint first;
    longint last;
    int length;
    int centre_used;
    centre_used = joint_centre(amplitude, centre);
    left = window_edge(amplitude, centre_used, 0);
    right = window_edge(amplitude, centre_used, longint'(IMAGE_WIDTH) << 16);
    step = 8589934592.0 / period;
    width = real'(right - left) / step;
    offset_phase = real'($signed(offset)) * 1024.0;

    for (int r = 0; r < u_monitor.runs; r++) begin
      first = u_monitor.run_first_edge[r % 8192];
      last = u_monitor.run_last_edge[r % 8192];
      length = u_monitor.run_length[r % 8192];
      if (first < from_edge || last > to_edge) continue;

      // the last mirror rise before the sample started
      rise = -1;
      foreach (u_mirror.rise_edges[i]) begin
        if (u_mirror.rise_edges[i] <= first - latency) rise = u_mirror.rise_edges[i];
      end
      if (rise < 0) continue;
      runs_checked++;

      if (real'(length) < width - 1.0 || real'(length) > width + 1.0) begin
        fail($sformatf("line from edge %0d has %0d valid samples, expected %.1f for A %0d C %0d", first, length, width, amplitude, centre_used));
      end

      phase = real'(first - latency - rise) - 2.5;
      phase = phase * step / 2.0 + offset_phase;
      if (phase < 2147483648.0) begin
        expected_first = real'(rise) + 4.0 + real'(latency) + 2.0 * (real'(left) - offset_phase) / step;
      end else begin
        expected_first = real'(rise) + 4.0 + real'(latency) + 2.0 * (4294967296.0 - real'(right) - offset_phase) / step;
      end
      if (real'(first) - expected_first < place_low) place_low = real'(first) - expected_first;
      if (real'(first) - expected_first > place_high) place_high = real'(first) - expected_first;
      if (real'(first) < expected_first - real'(PLACE_TOLERANCE) || real'(first) > expected_first + real'(PLACE_TOLERANCE)) begin
        fail($sformatf("line starts at edge %0d, expected %.1f (mirror rise %0d, A %0d C %0d offset 0x%04h)",
                       first, expected_first, rise, amplitude, centre_used, offset));
      end
    end
  endtask

  // vector scenarios

  typedef struct {
    int amplitude;
    int centre;
    logic [15:0] offset;
    int lag;
    int periods [8];
    int period_count;
    int vsync_lines;
  } scenario_t;

  function automatic scenario_t scenario(input string name);
    scenario_t s;
    s.amplitude = AMPLITUDE_RESET;
    s.centre = CENTRE_RESET;
    s.offset = offset_default;
    s.lag = FRAME_LAG_RESET;
    s.periods = '{8680, 8681, 0, 0, 0, 0, 0, 0};
    s.period_count = 2;
    s.vsync_lines = 0;
    case (name)
      "steady_a426": begin
        s.amplitude = 426;
        s.centre = 560;
      end
      "steady_a572_c279": begin
        s.amplitude = 572;
        s.centre = 279;
        s.lag = 32;
      end
      "steady_a572_c569": begin
        s.amplitude = 572;
        s.centre = 569;
        s.lag = 96;
      end
      "mirror_fast": begin
        s.periods = '{8672, 8672, 8672, 8672, 8671, 0, 0, 0};
        s.period_count = 5;
      end
      "mirror_slow": begin
        s.periods = '{8689, 8689, 8689, 8689, 8690, 0, 0, 0};
        s.period_count = 5;
        s.vsync_lines = 3;
      end
      default: ;
    endcase
    return s;
  endfunction

  longint scenario_edge_zero = 0;

  // registers, mirror and first frame of a scenario; edge 0 follows the last reset
  task automatic start_scenario(input string name, input image_t image, input int lag);
    scenario_t s;
    s = scenario(name);
    find_edge_zero(scenario_edge_zero);
    u_vectors.load(name);
    u_mirror.start(scenario_edge_zero + MIRROR_FIRST, s.periods, s.period_count);
    u_vectors.arm(scenario_edge_zero);
    $display("bench: scenario %s from clk edge %0d", name, scenario_edge_zero);

    write_register(ADDRESS_AMPLITUDE, 16'(s.amplitude));
    write_register(ADDRESS_CENTRE, 16'(s.centre));
    write_register(ADDRESS_PHASE_OFFSET, s.offset);
    write_register(ADDRESS_FRAME_LAG, 16'(lag));
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    set_control(CTRL_OUT_EN);
    u_rows.lag = lag;
    place_frame(image, FRAME_LINES, scenario_edge_zero + MIRROR_FIRST, mean_period(s.periods, s.period_count));
  endtask

  // check span of a scenario, then its status
  task automatic finish_scenario(input string name);
    scenario_t s;
    longint span_first;
    s = scenario(name);
    span_first = scenario_edge_zero + u_vectors.next_edge();
    if (last_vsync_edge < 0 || last_vsync_edge > scenario_edge_zero + 40000) begin
      fail($sformatf("%s: the frame did not start before edge 40000", name));
    end
    wait_edge(span_first - 6000);
    expect_field(ADDRESS_STATUS, STATUS_LOCKED, STATUS_LOCKED, {name, " before the span"});
    while (!(u_vectors.finished)) @(negedge clk);
    if (last_vsync_edge > span_first) fail($sformatf("%s: a frame started inside the check span", name));
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, {name, " after the span"});
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, name);
    check_runs(span_first - 8000, edges(), s.amplitude, s.centre, s.offset, mean_period(s.periods, s.period_count));
  endtask

  // hold the core datapath in reset for the shortest time, mirror stopped
  task automatic pulse_core_reset();
    write_register(ADDRESS_CTRL, CTRL_OUT_EN | CTRL_CORE_RESET);
    u_mirror.stop();
    u_vectors.armed = 0;
    write_register(ADDRESS_CTRL, CTRL_OUT_EN);
    u_rows.reset_state();
  endtask

  // tests

  task automatic test_workload();
    longint edge_zero;
    longint measure_start;
    longint measure_end;
    logic [15:0] missed;
    int per_kclk;
    int periods [8];
    periods = '{8680, 8681, 0, 0, 0, 0, 0, 0};
    power_on();
    u_monitor.enabled = 1;
    find_edge_zero(edge_zero);
    u_mirror.start(edge_zero + MIRROR_FIRST, periods, 2);
    read_register(ADDRESS_PHASE_OFFSET, offset_default);
    take_latency(offset_default);
    place_frame(IMAGE_CHECKER, FRAME_LINES, edge_zero + MIRROR_FIRST, 8680.5);
    wait_locked(edge_zero + 80000);

    // dark until OUT_EN
    wait_edges(4000);
    set_control(CTRL_OUT_EN);
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    wait_edge(edge_zero + 64000);

    measure_start = edges();
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    u_monitor.measuring = 1;
    wait_edges(14 * 4340);
    u_monitor.measuring = 0;
    measure_end = edges();
    $display("FIGURE load_end_ns %0d", longint'($realtime));

    read_register(ADDRESS_MISSED_COUNT, missed);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "workload status");
    per_kclk = u_monitor.measured_clocks > 0 ? int'(1000 * u_monitor.measured_samples / u_monitor.measured_clocks) : 0;
    $display("bench: %0d lines, %0d valid samples in %0d clocks", u_monitor.measured_runs, u_monitor.measured_samples,
             u_monitor.measured_clocks);
    $display("FIGURE samples_per_kclk %0d", per_kclk);
    $display("FIGURE missed_pulses %0d", missed);
    if (u_monitor.measured_runs < 13) fail($sformatf("only %0d lines drawn in the workload", u_monitor.measured_runs));
    if (per_kclk < 500) fail($sformatf("samples_per_kclk %0d below 500", per_kclk));
    if (missed != 0) fail($sformatf("%0d missed pulses", missed));
    check_runs(measure_start, measure_end, AMPLITUDE_RESET, CENTRE_RESET, offset_default, 8680.5);

    // dark again with OUT_EN cleared
    set_control(16'h0000);
    wait_edges(4340);
    $display("FIGURE cycles %0d", edges());
  endtask

  task automatic test_lines(input string first_name, input string second_name);
    scenario_t next;
    longint vsync_edge;
    longint write_edge;
    logic [15:0] offset;
    power_on();
    u_monitor.enabled = 1;
    read_register(ADDRESS_PHASE_OFFSET, offset);
    take_latency(offset);

    start_scenario(first_name, IMAGE_COLUMNS, scenario(first_name).lag);
    finish_scenario(first_name);

    // write the next geometry mid-frame; it waits for the next frame
    next = scenario(second_name);
    write_edge = edges();
    write_register(ADDRESS_AMPLITUDE, 16'(next.amplitude));
    write_register(ADDRESS_CENTRE, 16'(next.centre));
    wait_edges(3 * 4340);
    u_video.request_next_frame();
    while (!(last_vsync_edge > write_edge)) @(negedge clk);
    vsync_edge = last_vsync_edge;
    wait_edges(6 * 4340);
    check_runs(write_edge, vsync_edge + 700, scenario(first_name).amplitude, scenario(first_name).centre,
               offset_default, 8680.5);
    check_runs(vsync_edge + DRAWN_AFTER_VSYNC, edges(), next.amplitude, next.centre, offset_default, 8680.5);

    // the same geometry from a core reset against its own vectors
    pulse_core_reset();
    start_scenario(second_name, IMAGE_COLUMNS, next.lag);
    finish_scenario(second_name);
  endtask

  task automatic test_mirror(input string name);
    scenario_t s;
    longint span_end;
    longint vsync_edge;
    logic [15:0] offset;
    s = scenario(name);
    power_on();
    u_monitor.enabled = 1;
    read_register(ADDRESS_PHASE_OFFSET, offset);
    take_latency(offset);

    // least lag, columns image for the vectors
    start_scenario(name, IMAGE_COLUMNS, FRAME_LAG_MIN);
    u_video.image = IMAGE_ROWS;
    u_video.vsync_lines = s.vsync_lines;
    finish_scenario(name);
    span_end = edges();

    // rows image from the next frame: row crossings mid-line, rows against the reference; with the
    // slow mirror vsync stays high over the frame's first three lines and still starts one frame
    u_video.request_next_frame();
    while (!(last_vsync_edge > span_end)) @(negedge clk);
    vsync_edge = last_vsync_edge;
    wait_edge(vsync_edge + 2 * 4340);
    u_rows.checking = 1;
    wait_edge(vsync_edge + 8 * 4340);
    u_rows.checking = 0;
    if (u_rows.checked < 3000) fail($sformatf("only %0d samples checked against the rows image", u_rows.checked));
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, {name, " rows"});
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, {name, " rows"});
    check_runs(vsync_edge + DRAWN_AFTER_VSYNC, edges(), s.amplitude, s.centre, s.offset, mean_period(s.periods, s.period_count));
    expect_range(ADDRESS_MIRROR_PERIOD, s.periods[s.period_count - 1] - 1, s.periods[0] + 1, name);
    expect_range(ADDRESS_LINE_PERIOD, int'($floor(line_clocks())) - 1, int'($floor(line_clocks())) + 2, name);
    if (name == "mirror_fast") test_period_changes(s);
  endtask

  // mirror period steps and gaps

  // check LOCKED in a read whose edge 8 falls half a clk cycle before clk edge k
  task automatic expect_locked_at(input longint k, input logic expected, input string label);
    logic [15:0] status;
    realtime edge_8;
    wait_edge(k - 100);
    edge_8 = $realtime + (real'(k - edges()) - 1.0) * clk_period_ns;
    read_with_edge_8_at(edge_8, ADDRESS_STATUS, status);
    if (u_spi.last_edge_time - 48.0 * u_spi.half_period_ns > edge_8 + 0.01) begin
      fail($sformatf("%s: the read's edge 8 came %.1f ns late", label, u_spi.last_edge_time - 48.0 * u_spi.half_period_ns - edge_8));
    end
    if (status[0] !== expected) begin
      fail($sformatf("%s: LOCKED reads %b in a read whose edge 8 is half a cycle before clk edge %0d, expected %b",
                     label, status[0], k, expected));
    end
  endtask

  // count the drawn lines that overlap clk edges from_edge to to_edge
  function automatic int runs_within(input longint from_edge, input longint to_edge);
    int count;
    count = 0;
    for (int r = 0; r < u_monitor.runs; r++) begin
      if (u_monitor.run_last_edge[r % 8192] >= from_edge && u_monitor.run_first_edge[r % 8192] <= to_edge) count++;
    end
    return count;
  endfunction

  // check the lines after LOCKED returns: all four of the next two periods drawn, in place
  task automatic check_relocked_lines(input scenario_t s, input longint relock_edge, input int period, input string label);
    int checked_before;
    wait_edge(relock_edge + 2 * period + 100);
    checked_before = runs_checked;
    check_runs(relock_edge, relock_edge + 2 * period, s.amplitude, s.centre, s.offset, real'(period));
    if (runs_checked - checked_before != 4) begin
      fail($sformatf("%s: %0d lines drawn in the two periods after edge %0d, expected 4", label,
                     runs_checked - checked_before, relock_edge));
    end
  endtask

  // The step edge realigns and clears LOCKED at the end of its correction cycle (edge n + 2 or n + 3 for a
  // rise taken at edge n), and the 2nd edge after it sets LOCKED again. Reads pin one side of each change
  // to the cycle, alternating between calls, and the drawn lines bound the other side.
  task automatic period_step(input scenario_t s, input int old_period, input int new_period, input bit pin_before,
                             input string label);
    int periods [8];
    longint changed_edge;
    longint step_edge;
    longint relock_edge;
    int drawn;
    periods = '{new_period, 0, 0, 0, 0, 0, 0, 0};

    // change the period from the next rise
    wait_edge(u_mirror.rise_edge - 4000);
    expect_field(ADDRESS_STATUS, STATUS_LOCKED, STATUS_LOCKED, {label, ": before the step"});
    if (old_period > 0) expect_register(ADDRESS_MIRROR_PERIOD, 16'(old_period), {label, ": before the step"});
    u_mirror.change_periods(periods, 1);
    changed_edge = u_mirror.rise_edge;
    step_edge = changed_edge + new_period;
    relock_edge = step_edge + 2 * new_period;
    $display("bench: %s: period %0d from the rise at edge %0d, step edge %0d", label, new_period, changed_edge, step_edge);

    // LOCKED falls at the step edge
    if (pin_before) begin
      expect_locked_at(step_edge + 2 - 6, 1'b1, {label, ": just before the step edge"});
      expect_locked_at(step_edge + 400, 1'b0, {label, ": after the step edge"});
    end else begin
      expect_locked_at(step_edge - 400, 1'b1, {label, ": before the step edge"});
      expect_locked_at(step_edge + 3, 1'b0, {label, ": just after the step edge"});
    end
    expect_register(ADDRESS_MIRROR_PERIOD, 16'(new_period), {label, ": after the step edge"});

    // LOCKED rises two edges later
    if (pin_before) begin
      expect_locked_at(relock_edge - 400, 1'b0, {label, ": before the 2nd edge after the step"});
      expect_locked_at(relock_edge + 3, 1'b1, {label, ": just after the 2nd edge after the step"});
    end else begin
      expect_locked_at(relock_edge + 2 - 6, 1'b0, {label, ": just before the 2nd edge after the step"});
      expect_locked_at(relock_edge + 400, 1'b1, {label, ": after the 2nd edge after the step"});
    end

    // both lines of the changed period drawn, none until LOCKED returns, then the lines in place
    check_relocked_lines(s, relock_edge, new_period, label);
    drawn = runs_within(changed_edge + 1, step_edge - 1);
    if (drawn != 2) fail($sformatf("%s: %0d lines drawn in the changed period, expected 2", label, drawn));
    drawn = runs_within(step_edge, relock_edge + 40);
    if (drawn != 0) fail($sformatf("%s: %0d lines drawn from the step edge to the 2nd edge after it", label, drawn));
    expect_register(ADDRESS_MIRROR_PERIOD, 16'(new_period), {label, ": after the relock"});
  endtask

  // A timeout clears LOCKED in the cycle in which the count from the last edge cycle (edge n + 2) reaches
  // two average periods, at edge n + 2 + 2P. After the restart the 2nd edge realigns and the 4th sets LOCKED.
  task automatic mirror_gap(input scenario_t s, input int old_period, input int new_period, input bit pin_before,
                            input string label);
    int periods [8];
    longint last_edge;
    longint timeout_edge;
    longint restart_edge;
    longint fourth_edge;
    int drawn;
    periods = '{new_period, 0, 0, 0, 0, 0, 0, 0};

    // stop the mirror after the next rise
    wait_edge(u_mirror.rise_edge - 4000);
    expect_field(ADDRESS_STATUS, STATUS_LOCKED, STATUS_LOCKED, {label, ": before the stop"});
    last_edge = u_mirror.rise_edge;
    wait_edge(last_edge + old_period / 2 + 100);
    u_mirror.stop();
    timeout_edge = last_edge + 2 + 2 * old_period;
    $display("bench: %s: mirror stopped after the rise at edge %0d, timeout at edge %0d", label, last_edge, timeout_edge);

    // LOCKED falls at the timeout
    if (pin_before) begin
      expect_locked_at(timeout_edge - 6, 1'b1, {label, ": just before the timeout"});
      expect_locked_at(timeout_edge + 400, 1'b0, {label, ": after the timeout"});
    end else begin
      expect_locked_at(timeout_edge - 400, 1'b1, {label, ": before the timeout"});
      expect_locked_at(timeout_edge, 1'b0, {label, ": just after the timeout"});
    end

    // restart with another period
    restart_edge = timeout_edge + 2000;
    fourth_edge = restart_edge + 3 * new_period;
    u_mirror.change_periods(periods, 1);
    u_mirror.resume(restart_edge);
    wait_edge(restart_edge + new_period + 10);
    expect_register(ADDRESS_MIRROR_PERIOD, 16'(new_period), {label, ": after the 2nd edge after the gap"});

    // LOCKED rises at the 4th edge
    if (pin_before) begin
      expect_locked_at(fourth_edge - 400, 1'b0, {label, ": before the 4th edge after the gap"});
      expect_locked_at(fourth_edge + 3, 1'b1, {label, ": just after the 4th edge after the gap"});
    end else begin
      expect_locked_at(fourth_edge + 2 - 6, 1'b0, {label, ": just before the 4th edge after the gap"});
      expect_locked_at(fourth_edge + 400, 1'b1, {label, ": after the 4th edge after the gap"});
    end

    // lines drawn until the timeout, none until LOCKED returns, then the lines in place
    check_relocked_lines(s, fourth_edge, new_period, label);
    drawn = runs_within(last_edge + 1, timeout_edge - 1);
    if (drawn != 4) fail($sformatf("%s: %0d lines drawn in the two periods before the timeout, expected 4", label, drawn));
    drawn = runs_within(timeout_edge, fourth_edge + 40);
    if (drawn != 0) fail($sformatf("%s: %0d lines drawn from the timeout to the 4th edge after the gap", label, drawn));
  endtask

  task automatic test_period_changes(input scenario_t s);
    int captured;

    // Stop the video after a line numbered 2 or more: v then stays held inside the picture and every
    // mirror line is drawn in full, where a new frame would leave up to three lines partly dark.
    captured = u_video.lines_captured;
    do begin
      while (u_video.lines_captured == captured) @(negedge clk);
      captured = u_video.lines_captured;
    end while (u_video.line_number[(captured - 1) % 4096] < 2);
    u_video.stop();
    $display("bench: video stopped after line %0d", u_video.line_number[(captured - 1) % 4096]);

    period_step(s, 0, 8680, 1'b0, "step to 8680");
    period_step(s, 8680, 8689, 1'b1, "step of +0.1%");
    period_step(s, 8689, 8680, 1'b0, "step of -0.1%");
    period_step(s, 8680, 8732, 1'b1, "step of +0.6%");
    period_step(s, 8732, 8680, 1'b0, "step of -0.6%");
    mirror_gap(s, 8680, 8689, 1'b1, "first gap");
    mirror_gap(s, 8689, 8680, 1'b0, "second gap");
  endtask

  task automatic test_offset();
    longint write_edge;
    longint vsync_edge;
    logic [15:0] offset;
    power_on();
    u_monitor.enabled = 1;
    read_register(ADDRESS_PHASE_OFFSET, offset);
    take_latency(offset);

    start_scenario("offset_change", IMAGE_COLUMNS, FRAME_LAG_RESET);

    // first window with the default offset
    wait_edge(scenario_edge_zero + 88000);
    write_edge = edges();
    write_register(ADDRESS_PHASE_OFFSET, 16'hE890);

    // the next frame starts at the end of this one and brings the new offset
    while (!(last_vsync_edge > write_edge)) @(negedge clk);
    vsync_edge = last_vsync_edge;
    if (vsync_edge > scenario_edge_zero + 179000) fail("offset_change: the second frame started after edge 180000");
    check_runs(write_edge, vsync_edge + 700, AMPLITUDE_RESET, CENTRE_RESET, offset_default, 8680.5);
    while (!(u_vectors.finished)) @(negedge clk);
    check_runs(vsync_edge + DRAWN_AFTER_VSYNC, edges(), AMPLITUDE_RESET, CENTRE_RESET, 16'hE890, 8680.5);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "offset_change status");
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "offset_change");
  endtask

  task automatic test_bist();
    longint edge_zero;
    longint start_edge;
    longint vsync_edge;
    realtime start_time;
    logic [15:0] status;
    logic [15:0] missed;
    logic [15:0] count;
    int periods [8];
    int last_line;
    int checked_before;
    int lines_before;
    periods = '{8680, 8681, 0, 0, 0, 0, 0, 0};
    power_on();
    u_monitor.enabled = 1;
    read_register(ADDRESS_PHASE_OFFSET, offset_default);
    take_latency(offset_default);

    // BIST alone, before any traffic; still busy just before its stated end
    write_register(ADDRESS_BIST_CTRL, BIST_START);
    start_time = u_spi.last_edge_time;
    expect_register(ADDRESS_BIST_STATUS, BIST_BUSY, "BIST running");
    read_with_edge_8_at(start_time + real'(BIST_END_EARLIEST - READ_TAKEN_LATEST - READ_MARGIN) * clk_period_ns,
                        ADDRESS_BIST_STATUS, status);
    if (status !== BIST_BUSY) fail($sformatf("BIST_STATUS reads 0x%04h %0d clk cycles after the start, expected BUSY",
                                             status, BIST_END_EARLIEST - READ_MARGIN));
    do read_register(ADDRESS_BIST_STATUS, status); while (status[0] && edges() < release_edge + 60000);
    expect_register(ADDRESS_BIST_STATUS, BIST_DONE | BIST_PASS, "BIST at rest");
    expect_register(ADDRESS_BIST_FAIL, 16'h0000, "BIST at rest");

    // traffic: rows image, mirror locked, drawing
    find_edge_zero(edge_zero);
    u_mirror.start(edge_zero + MIRROR_FIRST, periods, 2);
    place_frame(IMAGE_ROWS, FRAME_LINES, edge_zero + MIRROR_FIRST, 8680.5);
    set_control(CTRL_OUT_EN);
    wait_locked(edge_zero + 80000);
    wait_edge(edge_zero + 62000);
    u_rows.checking = 1;
    wait_edges(4340 + $urandom_range(0, 4340));
    u_rows.checking = 0;

    // BIST in mid-traffic; a second start while busy is ignored, so it is done just after its stated end
    start_edge = edges();
    write_register(ADDRESS_BIST_CTRL, BIST_START);
    start_time = u_spi.last_edge_time;
    u_rows.clear_lines();
    expect_register(ADDRESS_BIST_STATUS, BIST_BUSY, "BIST in traffic, running");
    write_register(ADDRESS_BIST_CTRL, BIST_START);
    read_with_edge_8_at(start_time + real'(BIST_END_LATEST - READ_TAKEN_EARLIEST + READ_MARGIN) * clk_period_ns,
                        ADDRESS_BIST_STATUS, status);
    if (status !== (BIST_DONE | BIST_PASS)) begin
      fail($sformatf("BIST_STATUS reads 0x%04h %0d clk cycles after the start, expected DONE and PASS", status,
                     BIST_END_LATEST + READ_MARGIN));
    end
    expect_register(ADDRESS_BIST_FAIL, 16'h0000, "BIST in traffic");
    u_rows.clear_lines();
    read_register(ADDRESS_MISSED_COUNT, missed);
    $display("bench: %0d missed pulses around BIST", missed);

    // re-lock at the next input frame
    u_video.request_next_frame();
    while (!(last_vsync_edge > start_edge)) @(negedge clk);
    vsync_edge = last_vsync_edge;
    wait_edge(vsync_edge + 2 * 4340);
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    write_register(ADDRESS_MISSED_COUNT, 16'h0000);
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "MISSED_COUNT after a write");
    u_rows.checking = 1;
    wait_edge(vsync_edge + 8 * 4340);
    u_rows.checking = 0;
    if (u_rows.checked < 3000) fail($sformatf("only %0d samples checked against the rows image", u_rows.checked));
    check_runs(vsync_edge + DRAWN_AFTER_VSYNC, edges(), AMPLITUDE_RESET, CENTRE_RESET, offset_default, 8680.5);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "after BIST");
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "after BIST");

    // a frame cut where its last rows share slot 0 with the next line 0 must raise ROW_LATE
    u_video.cut_residue = 3;
    u_video.request_next_frame();
    start_edge = edges();
    while (!(last_vsync_edge > start_edge)) @(negedge clk);
    vsync_edge = last_vsync_edge;
    u_video.cut_residue = 6;

    // from line 0's first pair in slot 0 until line 0 is done, the line that slot 0 held is drawn
    // from the newest complete line, the cut frame's last
    last_line = u_video.line_number[(u_video.lines_captured - 1) % 4096];
    if (last_line % 7 != 3) fail($sformatf("the cut frame ends on line %0d", last_line));
    fork
      begin
        wait_edge(vsync_edge + STAND_IN_FROM);
        u_rows.checking = 1;
        checked_before = u_rows.stand_in_checked;
        wait_edge(vsync_edge + STAND_IN_TO);
        u_rows.checking = 0;
        $display("bench: %0d samples drawn with line %0d standing in for line %0d", u_rows.stand_in_checked - checked_before,
                 last_line, last_line - 3);
        if (u_rows.stand_in_checked - checked_before < 300) begin
          fail($sformatf("only %0d samples checked with a stand-in row", u_rows.stand_in_checked - checked_before));
        end
      end
      begin
        wait_edge(vsync_edge + 4340);
        expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_ROW_LATE, "frame cut onto slot 0");
        write_register(ADDRESS_STATUS, 16'h0000);
        expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_ROW_LATE, "ROW_LATE after writing 0");
      end
    join
    wait_edge(vsync_edge + 2 * 4340);
    write_register(ADDRESS_STATUS, STATUS_ROW_LATE);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "ROW_LATE after writing 1");
    wait_edge(vsync_edge + DRAWN_AFTER_VSYNC + 4340);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "frame after the cut");

    frame_wraps();
    bist_in_line();

    // missed pulses: with a lag above one line, a line that arrives 0.6 lines late moves the rows
    // back by one while the cache holds the rows below; two such lines place one in the drawn part
    // of a mirror line
    write_register(ADDRESS_FRAME_LAG, 16'(FRAME_LAG_MAX));
    u_video.stretch_pixels = STRETCH_PIXELS;
    u_video.request_next_frame();
    start_edge = edges();
    while (!(last_vsync_edge > start_edge)) @(negedge clk);
    vsync_edge = last_vsync_edge;
    lines_before = u_video.lines_captured;
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "before the late lines");
    while (u_video.lines_captured < lines_before + 10) @(negedge clk);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_MISSED, "late lines");
    read_register(ADDRESS_MISSED_COUNT, missed);
    if (missed == 0) fail("no missed pulse with late lines");
    while (u_video.lines_captured < lines_before + 14) @(negedge clk);
    read_register(ADDRESS_MISSED_COUNT, count);
    if (count <= missed) fail($sformatf("MISSED_COUNT reads %0d after %0d", count, missed));
    $display("bench: %0d missed pulses with late lines", count);

    // nothing is missed once the lock is lost, then a write clears the count and 1 clears MISSED
    u_mirror.stop();
    wait_edges(2 * 8681 + 500);
    expect_register(ADDRESS_STATUS, STATUS_MISSED, "mirror stopped");
    read_register(ADDRESS_MISSED_COUNT, missed);
    wait_edges(4340);
    expect_register(ADDRESS_MISSED_COUNT, missed, "MISSED_COUNT while unlocked");
    write_register(ADDRESS_MISSED_COUNT, 16'hA5A5);
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "MISSED_COUNT after a write");
    write_register(ADDRESS_STATUS, STATUS_MISSED);
    expect_register(ADDRESS_STATUS, 16'h0000, "MISSED after writing 1");
  endtask

  // Frames of 8 lines put line 7 into slot 0, which the next frame's line 0 takes while rows 4 to 7
  // are in the window. Until line 0 is done row 7 is read from the newest complete line, line 6. At the
  // first wrap v rises through row 5, and at the second, into the frame of the BIST phase, v is held
  // below row 6 while the video pauses.
  task automatic frame_wraps();
    longint vsync_edge;
    int stand_ins;

    // first 8-line frame
    u_video.active_lines = WRAP_FRAME_LINES;
    u_video.request_next_frame();
    wait_frame_start(vsync_edge);
    wait_edge(vsync_edge + 2 * 4340);
    u_rows.checking = 1;

    // wrap into the second 8-line frame
    stand_ins = u_rows.stand_in_checked;
    wait_frame_start(vsync_edge);
    wait_edge(vsync_edge + WRAP_CHECKED_TO);
    check_wrap(u_rows.stand_in_checked - stand_ins, "first");

    // lag of the next frame, and status sticky bits cleared
    wait_edge(vsync_edge + 2 * 4340);
    write_register(ADDRESS_FRAME_LAG, 16'(BIST_FRAME_LAG));
    write_register(ADDRESS_STATUS, STATUS_STICKY);

    // pause after line 7, then wrap into the 20-line frame
    wait_captured(WRAP_FRAME_LINES - 1);
    stand_ins = u_rows.stand_in_checked;
    place_frame(IMAGE_ROWS, BIST_FRAME_LINES, u_mirror.rise_edge, 8680.5, DONE_MID_LINE_PLACE);
    vsync_edge = last_vsync_edge;
    u_rows.lag = BIST_FRAME_LAG;
    wait_edge(vsync_edge + WRAP_CHECKED_TO);
    u_rows.checking = 0;
    check_wrap(u_rows.stand_in_checked - stand_ins, "second");
    expect_field(ADDRESS_STATUS, STATUS_LOCKED | STATUS_ROW_LATE, STATUS_LOCKED | STATUS_ROW_LATE, "stand-in at a frame wrap");
  endtask

  task automatic check_wrap(input int stand_ins, input string wrap);
    $display("bench: %0d samples drawn with a stand-in row at the %s frame wrap", stand_ins, wrap);
    if (stand_ins < 300) fail($sformatf("only %0d samples checked with a stand-in row at the %s frame wrap", stand_ins, wrap));
  endtask

  // BIST 200 pixels into line 6 drops line 6's last pair, and line 7 loses its first pairs. No line is
  // complete from the start until line 8 is done, so after line 7's line_done moves the window every
  // window row is black. Samples drawn from black rows are not missed pulses.
  task automatic bist_in_line();
    longint black_before;

    // start in line 6
    wait_pixel(BIST_LINE, BIST_PIXEL);
    write_register(ADDRESS_MISSED_COUNT, 16'h0000);
    write_register(ADDRESS_STATUS, STATUS_MISSED);
    write_register(ADDRESS_BIST_CTRL, BIST_START);
    u_rows.clear_lines();
    wait_edges(BIST_END_LATEST);
    u_rows.clear_lines();
    expect_register(ADDRESS_BIST_STATUS, BIST_DONE | BIST_PASS, "BIST in line 6");

    // black rows from line 7's line_done until line 8 is done, with nothing missed
    wait_captured(BIST_LINE + 1);
    wait_edges(BLACK_AFTER_CAPTURE);
    black_before = u_monitor.black_samples;
    u_monitor.expect_black = 1;
    fork
      begin
        wait_captured(BIST_LINE + 2);
        u_monitor.expect_black = 0;
      end
      begin
        wait_pixel(BIST_LINE + 2, MISSED_READ_PIXEL);
        expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "black rows after BIST");
        expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_ROW_LATE, "black rows after BIST");
      end
    join
    $display("bench: %0d valid samples drawn black after BIST in line %0d", u_monitor.black_samples - black_before, BIST_LINE);
    if (u_monitor.black_samples - black_before < 500) begin
      fail($sformatf("only %0d valid samples checked black after BIST", u_monitor.black_samples - black_before));
    end

    // clear what the stand-ins for line 7 raised once it has left the window at line 12's line_done
    u_video.active_lines = FRAME_LINES;
    wait_captured(BIST_LINE + 6);
    wait_edges(BLACK_AFTER_CAPTURE);
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    write_register(ADDRESS_MISSED_COUNT, 16'h0000);
  endtask

  // Missed pulses past bit 12 of MISSED_COUNT. Every odd source line is short, so only even lines are
  // complete and no two complete lines follow each other: LINE_PERIOD stays 0 and the row ramp keeps its
  // reset step of 0. Each even line's line_done then moves the row down by two while the cache holds the
  // old rows, which misses the samples until the refill. The count may only rise between reads.
  task automatic test_missed_count();
    longint edge_zero;
    logic [15:0] count;
    logic [15:0] previous;
    int periods [8];
    int reads;
    periods = '{8680, 8681, 0, 0, 0, 0, 0, 0};
    power_on();
    u_monitor.enabled = 1;
    read_register(ADDRESS_PHASE_OFFSET, offset_default);
    take_latency(offset_default);

    // least amplitude, so that most of each mirror line is drawn
    find_edge_zero(edge_zero);
    u_mirror.start(edge_zero + MIRROR_FIRST, periods, 2);
    write_register(ADDRESS_AMPLITUDE, 16'(AMPLITUDE_MIN));
    u_video.image = IMAGE_ROWS;
    u_video.active_lines = IMAGE_HEIGHT;
    u_video.line_pixels = COMPACT_LINE_PIXELS;
    u_video.short_pixels = SHORT_LINE_PIXELS;
    u_video.start_frame(2);
    wait_locked(edge_zero + 80000);
    expect_register(ADDRESS_LINE_PERIOD, 16'h0000, "no two complete lines in a row");

    // read the count until it passes bit 12
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    write_register(ADDRESS_MISSED_COUNT, 16'h0000);
    previous = '0;
    reads = 0;
    while (previous < MISSED_TARGET && edges() < MISSED_LIMIT_EDGES && errors == 0) begin
      wait_edges(MISSED_READ_EDGES);
      read_register(ADDRESS_MISSED_COUNT, count);
      reads++;
      if (count < previous) fail($sformatf("MISSED_COUNT fell from %0d to %0d with no write", previous, count));
      if (count == previous) fail($sformatf("MISSED_COUNT stayed at %0d over %0d clk edges of row jumps", count, MISSED_READ_EDGES));
      if (reads % 10 == 0) $display("bench: MISSED_COUNT %0d at clk edge %0d", count, edges());
      previous = count;
    end
    $display("bench: MISSED_COUNT %0d after %0d reads", previous, reads);
    if (previous < MISSED_TARGET) fail($sformatf("MISSED_COUNT reached only %0d", previous));
    expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_ROW_LATE | STATUS_MISSED, "row jumps");

    // no line events once the video stops, so a write leaves the count at 0
    u_video.stop();
    wait_edges(8000);
    write_register(ADDRESS_MISSED_COUNT, 16'h0000);
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "after the video stopped");
  endtask

  // registers

  task automatic expect_write(input logic [6:0] address, input logic [15:0] data, input logic [15:0] expected);
    write_register(address, data);
    expect_register(address, expected, $sformatf("write 0x%04h", data));
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] ignored;
    int bits;
    logic [6:0] unlisted [6];
    logic [6:0] read_only [9];
    int short_lengths [7];
    unlisted = '{7'h06, 7'h07, 7'h10, 7'h2A, 7'h55, 7'h7F};
    read_only = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_BIST_STATUS, ADDRESS_BIST_FAIL, ADDRESS_MIRROR_PERIOD,
                  ADDRESS_LINE_PERIOD, ADDRESS_MISSED_COUNT, 7'h06, 7'h7F};
    short_lengths = '{1, 8, 9, 16, 17, 24, 31};

    // first transfer after rst_n, with the shortest select setup
    u_spi.select_setup_ns = 5.0;
    power_on();
    u_monitor.enabled = 1;
    write_register(ADDRESS_CENTRE, 16'd300);
    pulse_rst_n();
    u_monitor.enabled = 1;
    expect_register(ADDRESS_ID, ID_VALUE, "first transfer after rst_n");

    // reset values
    read_register(ADDRESS_CONFIG, data);
    lanes = int'(data[3:0]);
    if (data[15:4] !== 12'h010 || lanes < 2 || lanes > 4) fail($sformatf("CONFIG reads 0x%04h", data));
    expect_register(ADDRESS_CTRL, 16'h0000, "reset");
    expect_register(ADDRESS_BIST_CTRL, 16'h0000, "reset");
    expect_register(ADDRESS_BIST_STATUS, 16'h0000, "reset");
    expect_register(ADDRESS_BIST_FAIL, 16'h0000, "reset");
    expect_register(ADDRESS_AMPLITUDE, 16'(AMPLITUDE_RESET), "reset");
    expect_register(ADDRESS_CENTRE, 16'(CENTRE_RESET), "reset");
    read_register(ADDRESS_PHASE_OFFSET, data);
    take_latency(data);
    expect_register(ADDRESS_FRAME_LAG, 16'(FRAME_LAG_RESET), "reset");
    expect_register(ADDRESS_STATUS, 16'h0000, "reset");
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "reset");
    expect_register(ADDRESS_MIRROR_PERIOD, 16'h0000, "reset");
    expect_register(ADDRESS_LINE_PERIOD, 16'h0000, "reset");
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 16'h0000, "unlisted");
    end
    $display("bench: reset values read, %0d lanes, latency %0d", lanes, latency);

    // clamps at both ends of each range
    expect_write(ADDRESS_AMPLITUDE, 16'd0, 16'(AMPLITUDE_MIN));
    expect_write(ADDRESS_AMPLITUDE, 16'd425, 16'(AMPLITUDE_MIN));
    expect_write(ADDRESS_AMPLITUDE, 16'd426, 16'(AMPLITUDE_MIN));
    expect_write(ADDRESS_AMPLITUDE, 16'd501, 16'd501);
    expect_write(ADDRESS_AMPLITUDE, 16'd572, 16'(AMPLITUDE_MAX));
    expect_write(ADDRESS_AMPLITUDE, 16'd573, 16'(AMPLITUDE_MAX));
    expect_write(ADDRESS_AMPLITUDE, 16'd1023, 16'(AMPLITUDE_MAX));
    expect_write(ADDRESS_CENTRE, 16'd0, 16'(CENTRE_MIN));
    expect_write(ADDRESS_CENTRE, 16'd278, 16'(CENTRE_MIN));
    expect_write(ADDRESS_CENTRE, 16'd279, 16'(CENTRE_MIN));
    expect_write(ADDRESS_CENTRE, 16'd569, 16'(CENTRE_MAX));
    expect_write(ADDRESS_CENTRE, 16'd570, 16'(CENTRE_MAX));
    expect_write(ADDRESS_CENTRE, 16'd1023, 16'(CENTRE_MAX));
    expect_write(ADDRESS_CENTRE, 16'd425, 16'd425);
    expect_write(ADDRESS_FRAME_LAG, 16'd0, 16'(FRAME_LAG_MIN));
    expect_write(ADDRESS_FRAME_LAG, 16'd31, 16'(FRAME_LAG_MIN));
    expect_write(ADDRESS_FRAME_LAG, 16'd32, 16'(FRAME_LAG_MIN));
    expect_write(ADDRESS_FRAME_LAG, 16'd96, 16'(FRAME_LAG_MAX));
    expect_write(ADDRESS_FRAME_LAG, 16'd97, 16'(FRAME_LAG_MAX));
    expect_write(ADDRESS_FRAME_LAG, 16'd127, 16'(FRAME_LAG_MAX));
    expect_write(ADDRESS_FRAME_LAG, 16'd65, 16'd65);
    expect_write(ADDRESS_PHASE_OFFSET, 16'h8000, 16'h8000);
    expect_write(ADDRESS_PHASE_OFFSET, 16'h7FFF, 16'h7FFF);
    expect_write(ADDRESS_PHASE_OFFSET, 16'hA5C3, 16'hA5C3);
    expect_write(ADDRESS_PHASE_OFFSET, 16'h0000, 16'h0000);
    expect_write(ADDRESS_CTRL, 16'h0007, 16'h0007);
    expect_write(ADDRESS_CTRL, 16'h0005, 16'h0005);
    expect_write(ADDRESS_CTRL, 16'h0000, 16'h0000);
    $display("bench: clamps checked");

    // read-only registers keep their values
    foreach (read_only[i]) begin
      write_register(read_only[i], 16'hFFFF);
    end
    expect_register(ADDRESS_ID, ID_VALUE, "after writes to read-only registers");
    expect_field(ADDRESS_CONFIG, 16'hFFFF, {12'h010, 4'(lanes)}, "after writes to read-only registers");
    expect_register(ADDRESS_BIST_STATUS, 16'h0000, "after writes to read-only registers");
    expect_register(ADDRESS_BIST_FAIL, 16'h0000, "after writes to read-only registers");
    expect_register(ADDRESS_MIRROR_PERIOD, 16'h0000, "after writes to read-only registers");
    expect_register(ADDRESS_LINE_PERIOD, 16'h0000, "after writes to read-only registers");
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "after writes to read-only registers");
    expect_register(7'h06, 16'h0000, "after writes to unlisted registers");
    expect_register(7'h7F, 16'h0000, "after writes to unlisted registers");
    expect_register(ADDRESS_AMPLITUDE, 16'd572, "after writes to read-only registers");
    expect_register(ADDRESS_STATUS, 16'h0000, "after writes");
    write_register(ADDRESS_BIST_CTRL, 16'h0000);
    expect_register(ADDRESS_BIST_STATUS, 16'h0000, "BIST_CTRL written with 0");

    // frames shorter than 32 bits do nothing; bits after the 32nd are ignored
    foreach (short_lengths[i]) begin
      bits = short_lengths[i];
      u_spi.transfer(1'b0, ADDRESS_AMPLITUDE, 16'd430, bits, ignored);
      expect_register(ADDRESS_AMPLITUDE, 16'd572, $sformatf("write of %0d bits", bits));
    end
    u_spi.transfer(1'b0, ADDRESS_AMPLITUDE, 16'd431, 40, ignored);
    expect_register(ADDRESS_AMPLITUDE, 16'd431, "write of 40 bits");
    u_spi.transfer(1'b1, ADDRESS_CENTRE, 16'h0000, 40, data);
    if (data !== 16'd425) fail($sformatf("read of 40 bits gives 0x%04h", data));

    // a short read followed at once by a full write and read: the cs_n reset alone
    for (int i = 0; i < 6; i++) begin
      bits = 1 + $urandom_range(0, 30);
      u_spi.transfer(1'b1, ADDRESS_ID, 16'h0000, bits, ignored);
      expect_write(ADDRESS_CENTRE, 16'(300 + i), 16'(300 + i));
    end

    // spi_cs_n rising 10 ns after the last falling edge, and 10 ns after the last rising edge
    u_spi.select_hold_ns = 10.0;
    write_register(ADDRESS_AMPLITUDE, 16'd444);
    u_spi.select_hold_ns = 25.0;
    expect_register(ADDRESS_AMPLITUDE, 16'd444, "cs_n 10 ns after the last falling edge");
    u_spi.early_deselect_ns = 10.0;
    write_register(ADDRESS_AMPLITUDE, 16'd555);
    u_spi.early_deselect_ns = -1.0;
    expect_register(ADDRESS_AMPLITUDE, 16'd555, "cs_n 10 ns after the last rising edge");

    // another target's transfer on the shared clock changes nothing
    u_spi.clock_deselected(40);
    expect_register(ADDRESS_AMPLITUDE, 16'd555, "after clocks while deselected");

    // rst_n in the middle of a transfer, then the first transfer after it
    fork
      u_spi.transfer(1'b0, ADDRESS_AMPLITUDE, 16'd480, 32, ignored);
      begin
        #(real'($urandom_range(100, 1500)));
        pulse_rst_n();
      end
    join
    expect_register(ADDRESS_AMPLITUDE, 16'(AMPLITUDE_RESET), "first transfer after rst_n in a transfer");
    expect_register(ADDRESS_CENTRE, 16'(CENTRE_RESET), "after rst_n in a transfer");
    expect_register(ADDRESS_PHASE_OFFSET, offset_default, "after rst_n in a transfer");

    // rst_n in each clk cycle of a write's passage into clk; the register file is reset either way
    for (int cycle = 0; cycle < 8; cycle++) begin
      #100.0;
      fork
        u_spi.transfer(1'b0, ADDRESS_AMPLITUDE, 16'd450, 32, ignored);
        begin
          #(u_spi.select_setup_ns + 31.0 * 2.0 * u_spi.half_period_ns + real'(cycle) * clk_period_ns
            + real'($urandom_range(0, 7000)) / 1000.0);
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
        end
      join
      expect_register(ADDRESS_AMPLITUDE, 16'(AMPLITUDE_RESET), $sformatf("rst_n %0d clk cycles after edge 32", cycle));
      expect_write(ADDRESS_AMPLITUDE, 16'(440 + cycle), 16'(440 + cycle));
    end

    // rst_n with the next transfer starting right after its release
    fork
      pulse_rst_n();
      begin
        #(RESET_MIN_NS + 61.0);
        write_register(ADDRESS_FRAME_LAG, 16'd77);
      end
    join
    expect_register(ADDRESS_FRAME_LAG, 16'd77, "write right after rst_n");

    // frames that reach edge 32 while the clk domain is still in reset
    frames_in_clk_reset(0, 1);
    frames_in_clk_reset(0, 2);
    frames_in_clk_reset(0, 3);
    frames_in_clk_reset(1, 0);
    frames_in_clk_reset(1, 1);

    // frames whose last edge falls in a chosen clk cycle after rst_n, clk started during the frame
    frame_at_clk_release(1'b0, 2);
    frame_at_clk_release(1'b1, 2);
    frame_at_clk_release(1'b0, 1);
    frame_at_clk_release(1'b1, 1);
    frame_at_clk_release(1'b0, 3);
    frame_at_clk_release(1'b1, 3);
  endtask

  // With clk stopped, rst_n releases the SPI side alone. Reads in that state return 0 and writes do
  // nothing, and once clk runs the transfers see the registers as they are.
  task automatic frames_in_clk_reset(input int reads, input int writes);
    logic [15:0] data;
    string label;
    label = $sformatf("%0d reads and %0d writes of FRAME_LAG with the clk domain in reset", reads, writes);

    // stop clk low, then the shortest rst_n
    clk_running = 0;
    if (clk) @(negedge clk);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;

    // frames with no clk edge
    for (int i = 0; i < reads; i++) begin
      read_register(ADDRESS_ID, data);
      if (data !== 16'h0000) fail($sformatf("%s: ID reads 0x%04h, expected 0x0000", label, data));
    end
    for (int i = 0; i < writes; i++) begin
      write_register(ADDRESS_FRAME_LAG, 16'(40 + i));
    end

    // start clk; 40 cycles later the register file holds its reset values and answers
    clk_running = 1;
    wait_edges(40);
    expect_register(ADDRESS_FRAME_LAG, 16'(FRAME_LAG_RESET), label);
    expect_register(ADDRESS_ID, ID_VALUE, label);
    expect_write(ADDRESS_FRAME_LAG, 16'(80 + writes), 16'(80 + writes));
    $display("bench: %s checked", label);
  endtask

  // With clk stopped, rst_n releases the SPI side alone; clk is then started during one frame so that the
  // frame's last edge (32 of a write of FRAME_LAG, 8 of a read of ID) comes 0.5 ns to 6.8 ns after the given rising
  // clk edge after rst_n rose. The clk domain leaves reset at its 2nd edge: a frame that ends in cycle 1 is not
  // carried out (the write leaves the reset value, the read returns 0), one that ends in cycle 2 or later is.
  task automatic frame_at_clk_release(input bit read, input int cycle);
    logic [15:0] data;
    real lead_ns;
    realtime start;
    realtime last_edge_time;
    bit taken;
    string label;
    lead_ns = 0.5 + real'($urandom_range(0, 6300)) / 1000.0;
    taken = cycle >= 2;
    label = read ? "read of ID" : "write of FRAME_LAG";
    label = $sformatf("%s ending %.3f ns after clk edge %0d after rst_n", label, lead_ns, cycle);

    // stop clk low, then the shortest rst_n, then the deselect time
    clk_running = 0;
    if (clk) @(negedge clk);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    start = u_spi.deselect_time + u_spi.deselect_ns;
    if (start > $realtime) #(start - $realtime);
    start = $realtime;
    last_edge_time = start + u_spi.select_setup_ns + real'(2 * ((read ? 8 : 32) - 1)) * u_spi.half_period_ns;

    // the frame, and clk started so that its rising edge number cycle comes lead_ns before the frame's last edge
    fork
      if (read) begin
        read_register(ADDRESS_ID, data);
      end else begin
        write_register(ADDRESS_FRAME_LAG, 16'h002A);
      end
      begin
        #(last_edge_time - lead_ns - real'(cycle - 1) * clk_period_ns - $realtime);
        clk_running = 1;
      end
    join
    if (read && data !== (taken ? ID_VALUE : 16'h0000)) begin
      fail($sformatf("%s: ID reads 0x%04h, expected 0x%04h", label, data, taken ? ID_VALUE : 16'h0000));
    end

    // 40 cycles later the write has been carried out, or not
    wait_edges(40);
    if (!read) expect_register(ADDRESS_FRAME_LAG, taken ? 16'h002A : 16'(FRAME_LAG_RESET), label);
    $display("bench: %s checked", label);
  endtask

  // resets

  // first accesses after rst_n: a transfer, a mirror rise and a frame in the first cycle of each
  task automatic accesses_after_rst_n(input logic [15:0] amplitude, input bit first);
    int periods [8];
    periods = '{8680, 8681, 0, 0, 0, 0, 0, 0};
    u_rows.checking = 0;
    if (first) begin
      power_on();
    end else begin
      #(real'($urandom_range(0, 60000)) / 1000.0);
      rst_n = 1'b0;
      u_monitor.expect_dark = 1;
      u_mirror.stop();
      u_video.stop();
      u_rows.reset_state();
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      release_edge = edges();
      u_rows.clear_lines();
    end
    u_mirror.start(release_edge + 3, periods, 2);
    u_video.image = IMAGE_ROWS;
    u_video.active_lines = FRAME_LINES;
    u_video.start_frame(2);
    write_register(ADDRESS_AMPLITUDE, amplitude);
    expect_register(ADDRESS_AMPLITUDE, amplitude, "first transfer after rst_n");
    expect_register(ADDRESS_CTRL, 16'h0000, "after rst_n");
    expect_register(ADDRESS_STATUS, 16'h0000, "after rst_n");
    check_first_periods(release_edge + 3);
  endtask

  // the first measured periods prove that the first mirror rise and line 0 were taken
  task automatic check_first_periods(input longint first_rise);
    int lines_before;
    int last;
    lines_before = u_video.lines_captured;
    wait_edge(first_rise + 8680 + 40);
    expect_register(ADDRESS_MIRROR_PERIOD, 16'd8680, "first mirror period after a reset");
    do begin
      @(negedge clk);
      last = u_video.lines_captured - 1;
    end while (last < lines_before + 1 || u_video.line_number[last % 4096] != u_video.line_number[(last - 1) % 4096] + 1);
    wait_edges(200);
    expect_range(ADDRESS_LINE_PERIOD, int'($floor(line_clocks())) - 1, int'($floor(line_clocks())) + 2,
                 "first line period after a reset");
  endtask

  // VID_RESET in mid-traffic, then a frame in the first cycle after it
  task automatic video_reset_in_traffic(input int phase);
    longint reset_edge;
    longint vsync_edge;
    realtime release_time;
    int checked_before;
    int lines_before;
    longint black_before;
    @(posedge vid_clk);
    #(real'(phase) * VID_PERIOD_NS / 4.0);
    checked_before = u_rows.checked;
    reset_edge = edges();
    write_register(ADDRESS_CTRL, CTRL_OUT_EN | CTRL_VID_RESET);
    u_rows.clear_lines();
    write_register(ADDRESS_CTRL, CTRL_OUT_EN);
    u_rows.clear_lines();
    release_time = u_spi.last_edge_time + real'(SOFT_RELEASE_CLOCKS) * clk_period_ns;
    if ($realtime < release_time) #(release_time - $realtime);
    u_video.stop();
    u_video.start_frame(2);
    lines_before = u_video.lines_captured;

    // no line is complete from the reset until the new frame's line 0, so every row is drawn black
    // The clearing write takes over 200 clk cycles, which leaves the fills time to replace the cached rows.
    black_before = u_monitor.black_samples;
    u_monitor.expect_black = 1;
    fork
      begin
        while (!(last_vsync_edge > reset_edge)) @(negedge clk);
        vsync_edge = last_vsync_edge;
        expect_field(ADDRESS_STATUS, STATUS_LOCKED, STATUS_LOCKED, "first transfer after VID_RESET");
        expect_register(ADDRESS_MIRROR_PERIOD, 16'd8680, "after VID_RESET");
      end
      begin
        while (u_video.lines_captured == lines_before) @(negedge clk);
        u_monitor.expect_black = 0;
      end
    join
    $display("bench: VID_RESET at phase %0d, %0d valid samples drawn black", phase, u_monitor.black_samples - black_before);
    if (u_monitor.black_samples - black_before < 500) begin
      fail($sformatf("only %0d valid samples checked black after VID_RESET", u_monitor.black_samples - black_before));
    end
    wait_edge(vsync_edge + 4000);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_ROW_LATE, "rows drawn black after VID_RESET");
    wait_edge(vsync_edge + 2 * 4340);
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "after the frame that follows VID_RESET");
    wait_edge(vsync_edge + 3 * 4340);
    u_rows.checking = 1;
    wait_edge(vsync_edge + 6 * 4340);
    u_rows.checking = 0;
    if (u_rows.checked - checked_before < 2000) begin
      fail($sformatf("only %0d samples checked against the rows image", u_rows.checked - checked_before));
    end
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "after the frame that follows VID_RESET");
    expect_register(ADDRESS_MISSED_COUNT, 16'h0000, "after VID_RESET");
    check_runs(vsync_edge + DRAWN_AFTER_VSYNC, edges(), AMPLITUDE_RESET, CENTRE_RESET, offset_default, 8680.5);
  endtask

  task automatic test_resets();
    longint edge_zero;
    longint reset_edge;
    int periods [8];
    int lag;
    logic [15:0] offset;
    periods = '{8680, 8681, 0, 0, 0, 0, 0, 0};
    lag = FRAME_LAG_MIN + $urandom_range(0, FRAME_LAG_MAX - FRAME_LAG_MIN);

    // rst_n from the random start state
    u_spi.select_setup_ns = 5.0;
    u_monitor.enabled = 1;
    accesses_after_rst_n(16'(AMPLITUDE_RESET), 1);
    read_register(ADDRESS_PHASE_OFFSET, offset);
    take_latency(offset);
    $display("bench: rst_n done, lag %0d", lag);

    // CORE_RESET alone, in mid-traffic, then a mirror rise in the first cycle after it
    wait_edges($urandom_range(0, 4340));
    pulse_core_reset();
    u_monitor.expect_dark = 0;
    find_edge_zero(edge_zero);
    u_mirror.start(edge_zero + 1, periods, 2);
    expect_register(ADDRESS_MIRROR_PERIOD, 16'h0000, "first transfer after CORE_RESET");
    expect_register(ADDRESS_LINE_PERIOD, 16'h0000, "after CORE_RESET");
    expect_register(ADDRESS_STATUS, 16'h0000, "after CORE_RESET");
    expect_register(ADDRESS_AMPLITUDE, 16'(AMPLITUDE_RESET), "after CORE_RESET");
    check_first_periods(edge_zero + 1);
    $display("bench: CORE_RESET done");

    // LOCKED at the 5th mirror rise after the reset, not before
    write_register(ADDRESS_FRAME_LAG, 16'(lag));
    u_rows.lag = lag;
    set_control(CTRL_OUT_EN);
    wait_edge(edge_zero + 1 + 4 * 8680 - 3000);
    expect_register(ADDRESS_STATUS, 16'h0000, "before the 5th mirror rise");
    wait_edge(edge_zero + 1 + 4 * 8680 + 4 + 40);
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "after the 5th mirror rise");

    // rows are drawn again from the next frame
    reset_edge = edges();
    u_video.request_next_frame();
    while (!(last_vsync_edge > reset_edge)) @(negedge clk);
    wait_edge(last_vsync_edge + 3 * 4340);
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    u_rows.checking = 1;
    wait_edges(2 * 4340 + $urandom_range(0, 4340));
    u_rows.checking = 0;
    expect_register(ADDRESS_STATUS, STATUS_LOCKED, "before VID_RESET");

    // VID_RESET alone in mid-traffic, its write at four phases of vid_clk
    for (int phase = 0; phase < 4; phase++) begin
      video_reset_in_traffic(phase);
    end
    $display("bench: VID_RESET done");

    // rst_n alone in mid-traffic, a transfer in flight
    fork
      begin
        logic [15:0] ignored;
        u_spi.transfer(1'b0, ADDRESS_CENTRE, 16'd301, 32, ignored);
      end
      begin
        #(real'($urandom_range(100, 1400)));
        accesses_after_rst_n(16'd433, 0);
      end
    join
    expect_register(ADDRESS_CENTRE, 16'(CENTRE_RESET), "after rst_n in a transfer");
    $display("bench: rst_n in traffic done");

    // both soft resets together, then rst_n while they are held
    wait_edges($urandom_range(0, 4340));
    write_register(ADDRESS_CTRL, CTRL_OUT_EN | CTRL_VID_RESET | CTRL_CORE_RESET);
    u_mirror.stop();
    write_register(ADDRESS_CTRL, CTRL_OUT_EN);
    u_rows.reset_state();
    u_rows.clear_lines();
    expect_register(ADDRESS_MIRROR_PERIOD, 16'h0000, "after both soft resets");
    expect_register(ADDRESS_STATUS, 16'h0000, "after both soft resets");
    write_register(ADDRESS_CTRL, CTRL_OUT_EN | CTRL_VID_RESET | CTRL_CORE_RESET);
    accesses_after_rst_n(16'd470, 0);
    $display("bench: resets together done");
  endtask

  // latency: the codes against the vectors after several core resets

  task automatic test_latency();
    int repeats;
    logic [15:0] offset;
    if (!$value$plusargs("repeats=%d", repeats)) repeats = 3;
    power_on();
    u_monitor.enabled = 1;
    read_register(ADDRESS_PHASE_OFFSET, offset);
    take_latency(offset);
    for (int i = 0; i < repeats; i++) begin
      if (i > 0) begin
        wait_edges($urandom_range(0, 2000));
        pulse_core_reset();
      end
      start_scenario("steady_default", IMAGE_COLUMNS, FRAME_LAG_RESET);
      finish_scenario("steady_default");
      $display("bench: codes checked after %0d core resets", i);
    end
  endtask

  // run

  task automatic finish_run();
    int total;
    total = errors + u_spi.miso_faults + u_monitor.faults + u_vectors.mismatches + u_rows.faults;
    $display("bench: %0d clk edges, %0d samples, %0d runs checked, %0d rows samples checked", edges(), u_monitor.samples,
             runs_checked, u_rows.checked);
    if (runs_checked > 0) begin
      $display("bench: line starts %.1f to %.1f clk edges from their expected places", place_low, place_high);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    $display("bench: test %s, seed %0d, clk period %.4f ns", test_name, seed, clk_period_ns);
    #1;
    case (test_name)
      "workload": test_workload();
      "lines_centre": test_lines("steady_default", "steady_a426");
      "lines_edges": test_lines("steady_a572_c279", "steady_a572_c569");
      "mirror_fast": test_mirror("mirror_fast");
      "mirror_slow": test_mirror("mirror_slow");
      "offset": test_offset();
      "bist": test_bist();
      "missed_count": test_missed_count();
      "registers": test_registers();
      "resets": test_resets();
      "latency": test_latency();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

// Laser output monitor

module laser_monitor (
  input  logic       clk,
  input  logic [9:0] las_r,
  input  logic [9:0] las_g,
  input  logic [9:0] las_b,
  input  logic       las_valid,
  input  logic       las_clk
);

  localparam int RUN_RECORDS = 8192;

  // rising-edge count of clk since time zero
  longint edge_count = 0;

  // checks start once the first reset has acted
  bit enabled = 0;

  // the outputs must be dark (OUT_EN = 0 or a reset in force)
  bit expect_dark = 1;

  // OUT_EN is being changed, so the outputs may change on a clk edge
  bit allow_changes = 0;

  // no line is complete, so every valid sample must carry codes 0
  bit expect_black = 0;
  longint black_samples = 0;

  // last sample, taken while las_clk is high: the value that the board takes at the next las_clk rising edge
  longint sample_edge = -1;
  logic sample_valid = 1'b0;
  logic [9:0] sample_r = '0;
  logic [9:0] sample_g = '0;
  logic [9:0] sample_b = '0;
  logic previous_las_clk = 1'b0;
  longint samples = 0;
  int faults = 0;

  // runs of valid samples, one per drawn line
  bit in_run = 0;
  int runs = 0;
  longint run_first_edge [RUN_RECORDS];
  longint run_last_edge [RUN_RECORDS];
  int run_length [RUN_RECORDS];
  longint current_first_edge = 0;
  longint current_last_edge = 0;
  int current_length = 0;

  // throughput measurement over the runs that end while measuring
  bit measuring = 0;
  longint measured_samples = 0;
  longint measured_clocks = 0;
  int measured_runs = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 20) $display("BENCH FAIL: %t edge %0d: %s", $realtime, edge_count, text);
  endtask

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (enabled) check_outputs();
  end

  task automatic check_outputs();
    // las_clk toggles at every clk rising edge, or rests low while the core is in reset
    if (las_clk === 1'b1 && previous_las_clk === 1'b1) begin
      fault("las_clk high for two clk cycles");
    end
    if (las_clk !== 1'b0 && las_clk !== 1'b1) begin
      fault("las_clk unknown");
    end
    previous_las_clk = las_clk;

    if (las_clk === 1'b1) begin
      take_sample();
    end else if (sample_edge >= 0 && !allow_changes && {las_valid, las_r, las_g, las_b} != '0
                 && {las_valid, las_r, las_g, las_b} !== {sample_valid, sample_r, sample_g, sample_b}) begin
      fault($sformatf("laser outputs changed away from a las_clk rising edge: %b %0d %0d %0d after %b %0d %0d %0d",
                      las_valid, las_r, las_g, las_b, sample_valid, sample_r, sample_g, sample_b));
    end
  endtask

  task automatic take_sample();
    sample_edge = edge_count;
    sample_valid = las_valid;
    sample_r = las_r;
    sample_g = las_g;
    sample_b = las_b;
    samples++;

    if ($isunknown({las_valid, las_r, las_g, las_b})) begin
      fault("laser outputs unknown");
    end
    if (!las_valid && {las_r, las_g, las_b} != '0) begin
      fault($sformatf("inactive sample with codes %0d %0d %0d", las_r, las_g, las_b));
    end
    if (expect_dark && las_valid) begin
      fault("las_valid high while the outputs must be dark");
    end
    if (expect_black && las_valid) begin
      black_samples++;
      if ({las_r, las_g, las_b} != '0) begin
        fault($sformatf("valid sample with codes %0d %0d %0d while no line is complete", las_r, las_g, las_b));
      end
    end

    // track runs of valid samples
    if (las_valid && !in_run) begin
      in_run = 1;
      current_first_edge = edge_count;
      current_length = 0;
    end
    if (las_valid) begin
      current_last_edge = edge_count;
      current_length++;
    end
    if (!las_valid && in_run) begin
      close_run();
    end
  endtask

  task automatic close_run();
    in_run = 0;
    run_first_edge[runs % RUN_RECORDS] = current_first_edge;
    run_last_edge[runs % RUN_RECORDS] = current_last_edge;
    run_length[runs % RUN_RECORDS] = current_length;
    runs++;
    if (measuring) begin
      measured_samples += current_length;
      measured_clocks += current_last_edge - current_first_edge + 2;
      measured_runs++;
    end
  endtask

endmodule

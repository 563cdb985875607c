// Scan shift testbench

`timescale 1ns/1ps

// macro clock edges seen in shift
package sram_idle;

  string  paths [$];
  int     clock_edges [$];
  int     clock_enabled [$];
  int     bist_edges [$];
  int     bist_enabled [$];

  function automatic int enter(input string path);
    paths.push_back(path);
    clock_edges.push_back(0);
    clock_enabled.push_back(0);
    bist_edges.push_back(0);
    bist_enabled.push_back(0);
    return paths.size() - 1;
  endfunction

endpackage

module sram_idle_monitor (
  input logic A_CLK,
  input logic A_BIST_CLK,
  input logic A_MEN,
  input logic A_BIST_MEN,
  input logic scan_enable
);

  int index;

  // Drop the last name of a hierarchical path
  function automatic string parent(input string path);
    int last;
    last = path.len();
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] == ".") begin
        last = position;
      end
    end
    return path.substr(0, last - 1);
  endfunction

  // Enter the macro's own path, without this monitor's name
  // The block declares nothing, so that %m names the monitor and not a block inside it.
  initial begin
    index = sram_idle::enter(parent($sformatf("%m")));
  end

  // Count rising edges with scan_en high
  always @(posedge A_CLK) begin
    if (scan_enable) begin
      sram_idle::clock_edges[index]++;
      if (A_MEN || A_BIST_MEN) begin
        sram_idle::clock_enabled[index]++;
      end
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (scan_enable) begin
      sram_idle::bist_edges[index]++;
      if (A_MEN || A_BIST_MEN) begin
        sram_idle::bist_enabled[index]++;
      end
    end
  end

endmodule

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MARGIN = 16;
  localparam int REPORTED = 4;
  localparam int MACROS = 14;

  // tester timing in ns, from the shift constraints' 10 ns input and output delays
  localparam int PERIOD = 40;
  localparam int FALL = 20;
  localparam int DRIVE = 10;
  localparam int STROBE = 30;

  logic       clk = 1'b0;
  logic       vid_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       rst_n = 1'b0;
  logic       mir_sync = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  // Hold spi_cs_n low while shifting
  // It resets the SPI frame registers whatever test_mode is, so a high level would hold those scan flops at 0.
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  logic [7:0] vid_r = 8'd0;
  logic [7:0] vid_g = 8'd0;
  logic [7:0] vid_b = 8'd0;
  logic       vid_hsync = 1'b0;
  logic       vid_vsync = 1'b0;
  logic       vid_de = 1'b0;
  wire  [9:0] las_r;
  wire  [9:0] las_g;
  wire  [9:0] las_b;
  wire        las_valid;
  wire        las_clk;
  wire        spi_miso;

  pxr_chip dut (.*);

  // Watch every line buffer macro wherever it is placed
  bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_idle_monitor u_sram_idle (
    .A_CLK       (A_CLK),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_MEN       (A_MEN),
    .A_BIST_MEN  (A_BIST_MEN),
    .scan_enable (scan_shift_tb.scan_en)
  );

  // chain table from the trace
  int         length [CHAINS];
  int         delay [CHAINS];
  logic       inverted [CHAINS];
  string      scan_in [CHAINS];
  string      scan_out [CHAINS];
  int         longest_delay = 0;
  int         flops = 0;

  // shift state
  logic [CHAINS-1:0] driven [$];
  logic [31:0]       pattern [CHAINS];
  int                first_valid = 0;
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  longint            total_compared = 0;
  int                total_mismatches = 0;
  int                failing_chains = 0;
  string             first_failure = "";

  wire [CHAINS-1:0] scan_outputs = {las_b[9:2], las_g[9:2], las_r[9:2]};

  // Read the chain table and work out each chain's delay in shift cycles
  // A bit driven 10 ns after a rising edge enters a falling-edge head flop half a cycle later, so a chain with
  // falling-edge flops at its head returns it one cycle sooner than its length.
  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    items;
    string edges;
    int    time_ns;
    int    edge_ns;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("fail: cannot open the chain table %s", path);
      $finish;
    end
    for (int row = 0; row < CHAINS; row++) begin
      items = $fscanf(file, "%d %d %d %s %s %s\n", chain, length[row], inverted[row], scan_in[row], scan_out[row], edges);
      if (items != 6 || chain != row || edges.len() != length[row]) begin
        $display("fail: chain table %s is unreadable at row %0d", path, row);
        $finish;
      end
      time_ns = DRIVE;
      for (int position = 0; position < length[row]; position++) begin
        edge_ns = edges[position] == "f" ? FALL : 0;
        time_ns = (time_ns - edge_ns + PERIOD) / PERIOD * PERIOD + edge_ns;
      end
      delay[row] = (time_ns - STROBE + PERIOD) / PERIOD;
      if (delay[row] > longest_delay) begin
        longest_delay = delay[row];
      end
      flops += length[row];
    end
    $fclose(file);
  endtask

  // Step each chain's pattern, a 32-bit Galois LFSR with its own seed
  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = pattern[chain][0];
      pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
    end
    return bits;
  endfunction

  // Compare the strobed outputs with the bits driven each chain's delay earlier
  task automatic compare(input int cycle);
    int   source;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = cycle - delay[chain];
      if (source < first_valid) begin
        continue;
      end
      expected = driven[source][chain] ^ inverted[chain];
      compared[chain]++;
      total_compared++;
      if (scan_outputs[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          failing_chains++;
        end
        if (first_failure == "") begin
          first_failure = $sformatf("chain %0d at shift cycle %0d", chain, cycle);
        end
        if (mismatches[chain] < REPORTED) begin
          $display("scan: chain %0d %s: cycle %0d expected %b saw %b (bit driven on %s in cycle %0d)",
                   chain, scan_out[chain], cycle, expected, scan_outputs[chain], scan_in[chain], source);
        end
        mismatches[chain]++;
        total_mismatches++;
      end
    end
  endtask

  // Run one clock cycle up to the strobe, driving the inputs 10 ns after the rising edge
  task automatic cycle_clock(input logic shift, input logic [CHAINS-1:0] bits);
    clk = 1'b1;
    #(DRIVE);
    {vid_b, vid_g, vid_r} = bits;
    scan_en = shift;
    #(FALL - DRIVE);
    clk = 1'b0;
    #(STROBE - FALL);
  endtask

  // Shift fresh pattern bits for a number of cycles, comparing at every strobe
  task automatic shift_phase(input string name, input int cycles);
    logic [CHAINS-1:0] bits;
    int                start;
    start = driven.size();
    for (int step = 0; step < cycles; step++) begin
      bits = next_bits();
      driven.push_back(bits);
      cycle_clock(1'b1, bits);
      compare(start + step);
      #(PERIOD - STROBE);
      if ((step + 1) % 200 == 0 || step + 1 == cycles) begin
        $display("scan: %s: %0d of %0d cycles, %0d bits compared, %0d mismatches", name, step + 1, cycles,
                 total_compared, total_mismatches);
      end
    end
  endtask

  // Report the macro clock edges seen with scan_en high
  function automatic string check_sram_idle();
    int edges = 0;
    int enabled = 0;
    int busy = 0;
    if (sram_idle::paths.size() == 0) begin
      return "no line buffer macro found in the netlist";
    end
    foreach (sram_idle::paths[macro]) begin
      $display("scan: sram %s: %0d A_CLK and %0d A_BIST_CLK rising edges with scan_en high, %0d and %0d of them with A_MEN or A_BIST_MEN high",
               sram_idle::paths[macro], sram_idle::clock_edges[macro], sram_idle::bist_edges[macro],
               sram_idle::clock_enabled[macro], sram_idle::bist_enabled[macro]);
      edges += sram_idle::clock_edges[macro] + sram_idle::bist_edges[macro];
      enabled += sram_idle::clock_enabled[macro] + sram_idle::bist_enabled[macro];
      if (sram_idle::clock_edges[macro] + sram_idle::bist_edges[macro] > 0) begin
        busy++;
      end
    end
    if (sram_idle::paths.size() != MACROS) begin
      return $sformatf("found %0d line buffer macros, expected %0d", sram_idle::paths.size(), MACROS);
    end
    if (edges > 0) begin
      return $sformatf("%0d of %0d macros saw %0d clock edges with scan_en high, %0d with A_MEN or A_BIST_MEN high",
                       busy, MACROS, edges, enabled);
    end
    return "";
  endfunction

  initial begin
    string path;
    int    cycles;
    logic  watch_sram;
    string sram_failure;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("fail: no +chains=FILE given");
      $finish;
    end
    read_chains(path);
    watch_sram = $test$plusargs("sram_idle");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = 2 * longest_delay + MARGIN;
    $display("scan: %0d chains, %0d flops, longest %0d shift cycles; shifting %0d cycles at %0d ns",
             CHAINS, flops, longest_delay, cycles, PERIOD);

    // Reset in test mode with the clock running
    for (int step = 0; step < 4; step++) begin
      cycle_clock(1'b1, '0);
      #(PERIOD - STROBE);
    end
    rst_n = 1'b1;
    #(PERIOD);
    if (watch_sram) begin
      $display("scan: watching %0d line buffer macros for clock edges with scan_en high", sram_idle::paths.size());
    end

    // Shift a pattern through every chain
    shift_phase("shift", cycles);

    // Capture once, then shift again and compare only bits that entered after the capture
    $display("scan: one capture cycle with scan_en low");
    driven.push_back('0);
    cycle_clock(1'b0, '0);
    #(PERIOD - STROBE);
    first_valid = driven.size();
    shift_phase("shift after capture", cycles);

    // Report each chain and the verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d %s to %s: %0d flops, %0d cycles, %0d bits compared, %0d mismatches",
               chain, scan_in[chain], scan_out[chain], length[chain], delay[chain], compared[chain], mismatches[chain]);
    end
    sram_failure = watch_sram ? check_sram_idle() : "";
    if (total_mismatches != 0 && sram_failure != "") begin
      $display("fail: %0d mismatches in %0d of %0d chains, first at %s, and %s", total_mismatches, failing_chains,
               CHAINS, first_failure, sram_failure);
    end else if (total_mismatches != 0) begin
      $display("fail: %0d mismatches in %0d of %0d chains, first at %s", total_mismatches, failing_chains, CHAINS,
               first_failure);
    end else if (sram_failure != "") begin
      $display("fail: %s", sram_failure);
    end else if (watch_sram) begin
      $display("pass: %0d chains, %0d flops, %0d bits compared around a capture cycle, no clock edge at %0d macros in shift",
               CHAINS, flops, total_compared, MACROS);
    end else begin
      $display("pass: %0d chains, %0d flops, %0d bits compared around a capture cycle", CHAINS, flops, total_compared);
    end
    $finish;
  end

endmodule

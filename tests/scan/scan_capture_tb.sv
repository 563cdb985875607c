// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 24;
  localparam int REPORTED = 8;

  // tester timing in ns, as in the shift testbench
  localparam int PERIOD = 40;
  localparam int FALL = 20;
  localparam int DRIVE = 10;
  localparam int STROBE = 30;

  // Copy the loaded state after scan_en falls and before the falling edge, sample the gate enables just before the
  // capture edge, and read the captured state before scan_en rises again.
  localparam int COPY = 15;
  localparam int ENABLES = 39;
  localparam int SETTLE = 5;

  logic       clk = 1'b0;
  logic       vid_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       rst_n = 1'b0;
  logic       mir_sync = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  // Hold spi_cs_n low as in the shift testbench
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
  wire  [9:0] reference_las_r;
  wire  [9:0] reference_las_g;
  wire  [9:0] reference_las_b;
  wire        reference_las_valid;
  wire        reference_las_clk;
  wire        reference_spi_miso;

  // netlist under test and reference on the same inputs
  pxr_chip dut (.*);

  pxr_reference reference (
    .*,
    .las_r     (reference_las_r),
    .las_g     (reference_las_g),
    .las_b     (reference_las_b),
    .las_valid (reference_las_valid),
    .las_clk   (reference_las_clk),
    .spi_miso  (reference_spi_miso)
  );

  wire [CHAINS-1:0] scan_outputs = {las_b[9:2], las_g[9:2], las_r[9:2]};

  // state of both netlists, filled by the generated accesses
  logic loaded [];
  logic captured [];
  logic expected [];
  logic enables [];
  logic window = 1'b0;
  int   a_clk_pulses [];
  int   a_bist_clk_pulses [];
  int   gate_pulses [];

  `include "capture_access.svh"

  // chain table
  int    length [CHAINS];
  logic  inverted [CHAINS];
  string scan_in [CHAINS];
  string edges [CHAINS];
  int    flops = 0;

  // register table
  int    register_chain [];
  int    register_position [];
  logic  register_inverted [];
  logic  register_falling [];
  logic  register_biased [];
  int    register_gate [];
  string register_name [];
  int    load_back [];
  int    unload_cycle [];
  int    unload_register [];
  int    cycles = 0;
  int    observed_through_chains = 0;

  // gate table
  int    gate_macro [];
  int    gate_registers [];
  string gate_unit [];
  string gate_name [];
  string gate_enable [];
  int    enable_low [];
  int    enable_high [];

  // pattern state
  logic [31:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] bits [];
  logic              predicted [];
  logic              shifted [];
  logic              shift_seen [];
  logic              pending = 1'b0;
  int                pending_pattern = 0;

  // results
  int     load_errors = 0;
  int     disagreements = 0;
  int     mismatches = 0;
  int     unknowns = 0;
  int     pulse_errors = 0;
  int     hold_errors = 0;
  longint compared = 0;
  longint compared_through_chains = 0;
  longint held = 0;
  longint moved = 0;
  int     reported = 0;

  // Stop with a failure
  // A run under Verilator ends only when this process waits, so it waits here and no later line can print a verdict.
  task automatic stop(input string message);
    $display("fail: %s", message);
    $finish;
    forever #(PERIOD);
  endtask

  // Read the chain table
  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    items;
    string scan_out;
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open the chain table %s", path));
    end
    for (int row = 0; row < CHAINS; row++) begin
      items = $fscanf(file, "%d %d %d %s %s %s\n", chain, length[row], inverted[row], scan_in[row], scan_out, edges[row]);
      if (items != 6 || chain != row || edges[row].len() != length[row]) begin
        stop($sformatf("chain table %s is unreadable at row %0d", path, row));
      end
      flops += length[row];
    end
    $fclose(file);
  endtask

  // Read the register table and check it against the chains
  task automatic read_registers(input string path);
    int file;
    int items;
    int chain;
    int position;
    int state;
    int falling;
    int biased;
    int gate;
    string unit;
    string name;
    register_chain = new[REGISTERS];
    register_position = new[REGISTERS];
    register_inverted = new[REGISTERS];
    register_falling = new[REGISTERS];
    register_biased = new[REGISTERS];
    register_gate = new[REGISTERS];
    register_name = new[REGISTERS];
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open the register table %s", path));
    end
    for (int row = 0; row < REGISTERS; row++) begin
      items = $fscanf(file, "%d %d %d %d %d %d %s %s\n", chain, position, state, falling, biased, gate, unit, name);
      if (items != 8 || chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]
          || (edges[chain][position] == "f") != falling || gate >= GATES) begin
        stop($sformatf("register table %s is unreadable or disagrees with the chains at row %0d", path, row));
      end
      register_chain[row] = chain;
      register_position[row] = position;
      register_inverted[row] = state[0];
      register_falling[row] = falling[0];
      register_biased[row] = biased[0];
      register_gate[row] = gate;
      register_name[row] = name;
    end
    $fclose(file);
  endtask

  // Read the gate table
  task automatic read_gates(input string path);
    int file;
    int items;
    int macro;
    int registers;
    string unit;
    string name;
    string enable;
    gate_macro = new[GATES];
    gate_registers = new[GATES];
    gate_unit = new[GATES];
    gate_name = new[GATES];
    gate_enable = new[GATES];
    enable_low = new[GATES];
    enable_high = new[GATES];
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open the gate table %s", path));
    end
    for (int row = 0; row < GATES; row++) begin
      items = $fscanf(file, "%d %d %s %s %s\n", macro, registers, unit, name, enable);
      if (items != 5 || macro >= MACROS) begin
        stop($sformatf("gate table %s is unreadable at row %0d", path, row));
      end
      gate_macro[row] = macro;
      gate_registers[row] = registers;
      gate_unit[row] = unit;
      gate_name[row] = name;
      gate_enable[row] = enable;
      enable_low[row] = 0;
      enable_high[row] = 0;
    end
    $fclose(file);
  endtask

  // Give the first edge of a kind strictly after a time
  function automatic int next_edge(input int time_ns, input logic falling);
    int edge_ns;
    edge_ns = falling ? FALL : 0;
    return (time_ns - edge_ns + PERIOD) / PERIOD * PERIOD + edge_ns;
  endfunction

  // Work out which shifted bit each register holds at the copy, and at which strobe its captured value leaves
  // A captured value is lost where the next flop captures in the same window, as a rising-edge flop behind the last
  // falling-edge one does, so that register is read directly instead.
  task automatic place_registers();
    int arrival [];
    int time_ns;
    int strobe;
    load_back = new[REGISTERS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival = new[length[chain]];
      time_ns = DRIVE;
      for (int position = 0; position < length[chain]; position++) begin
        time_ns = next_edge(time_ns, edges[chain][position] == "f");
        arrival[position] = time_ns;
        if ((time_ns - COPY + PERIOD - 1) / PERIOD > cycles) begin
          cycles = (time_ns - COPY + PERIOD - 1) / PERIOD;
        end
      end
      for (int row = 0; row < REGISTERS; row++) begin
        if (register_chain[row] == chain) begin
          load_back[row] = (arrival[register_position[row]] - COPY + PERIOD - 1) / PERIOD;
        end
      end
    end

    // Follow each captured value to the scan output
    unload_cycle = new[REGISTERS];
    for (int row = 0; row < REGISTERS; row++) begin
      int chain;
      chain = register_chain[row];
      time_ns = register_falling[row] ? FALL : PERIOD;
      unload_cycle[row] = 0;
      for (int position = register_position[row]; position < length[chain] - 1; position++) begin
        int taken;
        taken = next_edge(time_ns, edges[chain][position + 1] == "f");
        if (taken <= PERIOD + DRIVE || taken > next_edge(time_ns, edges[chain][position] == "f")) begin
          time_ns = -1;
          break;
        end
        time_ns = taken;
      end
      if (time_ns < 0) begin
        continue;
      end
      strobe = (time_ns - STROBE + PERIOD) / PERIOD * PERIOD + STROBE;
      if (strobe > PERIOD + DRIVE) begin
        unload_cycle[row] = (strobe - STROBE) / PERIOD;
        if (unload_cycle[row] > cycles) begin
          cycles = unload_cycle[row];
        end
      end
    end

    // Index the registers by the strobe that shows them
    unload_register = new[CHAINS * (cycles + 1)];
    foreach (unload_register[index]) begin
      unload_register[index] = -1;
    end
    for (int row = 0; row < REGISTERS; row++) begin
      int slot;
      if (unload_cycle[row] == 0) begin
        continue;
      end
      slot = register_chain[row] * (cycles + 1) + unload_cycle[row];
      if (unload_register[slot] >= 0) begin
        stop($sformatf("%s and %s leave chain %0d at the same strobe", register_name[row],
                       register_name[unload_register[slot]], register_chain[row]));
      end
      unload_register[slot] = row;
      observed_through_chains++;
    end
  endtask

  // Step each chain's pattern, a 32-bit Galois LFSR with its own seed
  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] result;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result[chain] = lfsr[chain][0];
      lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
    end
    return result;
  endfunction

  // Name the bias of a pattern
  function automatic string bias_name(input int pattern);
    if (pattern % 4 == 0) begin
      return "cleared";
    end
    if (pattern % 4 == 1) begin
      return "set";
    end
    return "random";
  endfunction

  // Make one pattern, with the bank enable registers cleared, set or left random
  task automatic make_pattern(input int pattern);
    int                cycle;
    logic [CHAINS-1:0] word;
    for (int step = 0; step < cycles; step++) begin
      bits[step] = next_bits();
    end
    for (int row = 0; row < REGISTERS; row++) begin
      if (register_biased[row] && pattern % 4 < 2) begin
        cycle = cycles - load_back[row];
        word = bits[cycle];
        word[register_chain[row]] = (pattern % 4 == 1) ^ register_inverted[row];
        bits[cycle] = word;
      end
    end
    for (int row = 0; row < REGISTERS; row++) begin
      predicted[row] = bits[cycles - load_back[row]][register_chain[row]] ^ register_inverted[row];
    end
  endtask

  // Run one clock cycle, driving the inputs 10 ns after the rising edge and strobing 30 ns after it
  task automatic cycle_clock(input logic shift, input logic [CHAINS-1:0] drive, input logic capture,
                             output logic [CHAINS-1:0] strobed);
    clk = 1'b1;
    #(SETTLE);
    if (pending) begin
      read_captured();
      window = 1'b0;
      pending = 1'b0;
      check_capture(pending_pattern);
    end
    #(DRIVE - SETTLE);
    {vid_b, vid_g, vid_r} = drive;
    scan_en = shift;
    if (capture) begin
      window = 1'b1;
    end
    #(COPY - DRIVE);
    if (capture) begin
      read_loaded();
      check_load(pending_pattern);
      load_reference();
    end
    #(FALL - COPY);
    clk = 1'b0;
    #(STROBE - FALL);
    strobed = scan_outputs;
    #(ENABLES - STROBE);
    if (capture) begin
      sample_enables();
    end
    #(PERIOD - ENABLES);
  endtask

  // Check that every register holds the bit that the chain table puts there
  task automatic check_load(input int pattern);
    int errors = 0;
    for (int row = 0; row < REGISTERS; row++) begin
      if (loaded[row] !== predicted[row]) begin
        if (errors < REPORTED) begin
          $display("capture: pattern %0d: %s loaded %b, the chain table gives %b", pattern, register_name[row],
                   loaded[row], predicted[row]);
        end
        errors++;
      end
    end
    load_errors += errors;
    $display("capture: pattern %0d: loaded with %s bank enables, %0d load errors", pattern, bias_name(pattern), errors);
  endtask

  // Check the bank pulses and count the gate enables
  task automatic check_capture(input int pattern);
    int open_banks = 0;
    int open_gates = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (enables[gate] === 1'b1) begin
        enable_high[gate]++;
        open_gates++;
      end else if (enables[gate] === 1'b0) begin
        enable_low[gate]++;
      end else begin
        unknowns++;
      end
      if (gate_macro[gate] < 0) begin
        continue;
      end
      if (enables[gate] === 1'b1) begin
        open_banks++;
      end
      if (a_clk_pulses[gate_macro[gate]] != gate_pulses[gate_macro[gate]]
          || a_bist_clk_pulses[gate_macro[gate]] != gate_pulses[gate_macro[gate]]) begin
        if (pulse_errors < REPORTED) begin
          $display("capture: pattern %0d: %s enable %b, the reference gate pulsed %0d times, A_CLK %0d and A_BIST_CLK %0d",
                   pattern, gate_name[gate], enables[gate], gate_pulses[gate_macro[gate]],
                   a_clk_pulses[gate_macro[gate]], a_bist_clk_pulses[gate_macro[gate]]);
        end
        pulse_errors++;
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      a_clk_pulses[macro] = 0;
      a_bist_clk_pulses[macro] = 0;
      gate_pulses[macro] = 0;
    end
    $display("capture: pattern %0d: captured with %0d of %0d bank gates and %0d of %0d inferred gates open", pattern,
             open_banks, MACROS, open_gates - open_banks, GATES - MACROS);
  endtask

  // Compare the captured state with the reference, through the chains where they show it
  task automatic check_registers(input int pattern);
    logic observed;
    int   errors = 0;
    for (int row = 0; row < REGISTERS; row++) begin
      if (unload_cycle[row] > 0) begin
        if (!shift_seen[row]) begin
          stop($sformatf("%s was never strobed after pattern %0d", register_name[row], pattern));
        end
        observed = shifted[row];
        compared_through_chains++;
        if (observed !== captured[row]) begin
          if (disagreements < REPORTED) begin
            $display("capture: pattern %0d: %s shifted out %b, its flop held %b", pattern, register_name[row], observed,
                     captured[row]);
          end
          disagreements++;
        end
      end else begin
        observed = captured[row];
      end
      compared++;
      if ($isunknown(observed) || $isunknown(expected[row])) begin
        unknowns++;
      end
      if (expected[row] !== loaded[row]) begin
        moved++;
      end
      if (register_gate[row] >= 0 && enables[register_gate[row]] === 1'b0) begin
        held++;
        if (expected[row] !== loaded[row]) begin
          hold_errors++;
        end
      end
      if (observed !== expected[row]) begin
        if (reported < REPORTED) begin
          $display("capture: pattern %0d: %s captured %b, the reference %b (loaded %b, %s)", pattern, register_name[row],
                   observed, expected[row], loaded[row],
                   register_gate[row] < 0 ? "no gate" : $sformatf("gate %s enable %b", gate_name[register_gate[row]],
                   enables[register_gate[row]]));
          reported++;
        end
        errors++;
      end
    end
    mismatches += errors;
    $display("capture: pattern %0d: %0d registers compared, %0d mismatches", pattern, REGISTERS, errors);
  endtask

  // Shift one pattern in while the previous capture shifts out
  task automatic shift_phase(input int pattern, input logic capture_after);
    logic [CHAINS-1:0] strobed;
    int                row;
    foreach (shift_seen[index]) begin
      shift_seen[index] = 1'b0;
    end
    for (int step = 0; step < cycles; step++) begin
      cycle_clock(1'b1, bits[step], 1'b0, strobed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        row = unload_register[chain * (cycles + 1) + step + 1];
        if (row >= 0) begin
          shifted[row] = strobed[chain] ^ inverted[chain] ^ register_inverted[row];
          shift_seen[row] = 1'b1;
        end
      end
    end
    if (pattern > 0) begin
      check_registers(pattern - 1);
    end
    if (capture_after) begin
      pending_pattern = pattern;
      cycle_clock(1'b0, '0, 1'b1, strobed);
      pending = 1'b1;
    end
  endtask

  initial begin
    string path;
    int    patterns;
    int    bank_both = 0;
    int    units = 0;
    int    units_covered = 0;
    string unit_names [$];
    string failure;

    // Read the tables
    if (!$value$plusargs("chains=%s", path)) begin
      stop("no +chains=FILE given");
    end
    read_chains(path);
    if (!$value$plusargs("registers=%s", path)) begin
      stop("no +registers=FILE given");
    end
    read_registers(path);
    if (!$value$plusargs("gates=%s", path)) begin
      stop("no +gates=FILE given");
    end
    read_gates(path);
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 16;
    end
    if (REGISTERS == 0 || MACROS == 0) begin
      stop($sformatf("%0d registers and %0d macros to check", REGISTERS, MACROS));
    end

    // Size the state and place every register
    loaded = new[REGISTERS];
    captured = new[REGISTERS];
    expected = new[REGISTERS];
    predicted = new[REGISTERS];
    shifted = new[REGISTERS];
    shift_seen = new[REGISTERS];
    enables = new[GATES];
    a_clk_pulses = new[MACROS];
    a_bist_clk_pulses = new[MACROS];
    gate_pulses = new[MACROS];
    place_registers();
    bits = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h8765_4321 ^ (32'h9e37_79b9 * (chain + 1));
    end
    $display("capture: %0d chains, %0d flops, %0d registers in both netlists, %0d of them seen through the chains",
             CHAINS, flops, REGISTERS, observed_through_chains);
    $display("capture: %0d registers are read from their flops directly, since the next flop captures in the same cycle",
             REGISTERS - observed_through_chains);
    $display("capture: %0d gates, %0d in front of macros; %0d patterns of %0d shift cycles at %0d ns", GATES, MACROS,
             patterns, cycles, PERIOD);

    // Reset in test mode with the clock running
    begin
      logic [CHAINS-1:0] strobed;
      for (int step = 0; step < 4; step++) begin
        cycle_clock(1'b1, '0, 1'b0, strobed);
      end
      rst_n = 1'b1;
      #(PERIOD);
    end

    // Load, capture and unload every pattern
    for (int pattern = 0; pattern < patterns; pattern++) begin
      make_pattern(pattern);
      shift_phase(pattern, 1'b1);
    end
    for (int step = 0; step < cycles; step++) begin
      bits[step] = next_bits();
    end
    shift_phase(patterns, 1'b0);

    // Report every gate's enables
    for (int gate = 0; gate < GATES; gate++) begin
      $display("capture: gate %s (%s, %0d registers, enable %s): enable low in %0d and high in %0d patterns",
               gate_name[gate], gate_macro[gate] >= 0 ? "macro" : gate_unit[gate], gate_registers[gate],
               gate_enable[gate], enable_low[gate], enable_high[gate]);
      if (gate_macro[gate] >= 0 && enable_low[gate] > 0 && enable_high[gate] > 0) begin
        bank_both++;
      end
      if (gate_macro[gate] < 0) begin
        int found;
        found = 0;
        foreach (unit_names[index]) begin
          if (unit_names[index] == gate_unit[gate]) begin
            found = 1;
          end
        end
        if (!found) begin
          unit_names.push_back(gate_unit[gate]);
        end
      end
    end

    // Report each unit's inferred gates
    foreach (unit_names[index]) begin
      int gates;
      int both;
      gates = 0;
      both = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_macro[gate] < 0 && gate_unit[gate] == unit_names[index]) begin
          gates++;
          if (enable_low[gate] > 0 && enable_high[gate] > 0) begin
            both++;
          end
        end
      end
      $display("capture: unit %s: %0d of %0d inferred gates saw both enables", unit_names[index], both, gates);
      units++;
      if (both > 0) begin
        units_covered++;
      end
    end
    $display("capture: %0d of %0d bank gates saw both enables, %0d of %0d bank pulses differed from the reference",
             bank_both, MACROS, pulse_errors, MACROS * patterns);
    $display("capture: %0d register values compared (%0d through the chains), %0d mismatches, %0d unknown values",
             compared, compared_through_chains, mismatches, unknowns);
`ifdef VERILATOR
    $display("capture: Verilator simulates two states, so no value can be unknown here");
`endif
    $display("capture: the reference changed %0d of the %0d values in capture and held %0d behind closed gates", moved,
             compared, held);
    $display("capture: %0d load errors, %0d shifted values that differ from their flop, %0d of %0d held registers that moved in the reference",
             load_errors, disagreements, hold_errors, held);

    // Give the verdict
    failure = "";
    if (load_errors > 0 || disagreements > 0 || hold_errors > 0) begin
      failure = $sformatf("the bench is inconsistent: %0d load errors, %0d shift-out disagreements, %0d reference hold errors",
                          load_errors, disagreements, hold_errors);
    end else if (compared == 0) begin
      failure = "no register compared";
    end else if (mismatches > 0 || pulse_errors > 0 || unknowns > 0) begin
      failure = $sformatf("%0d of %0d register values and %0d of %0d bank pulses differ from the reference, %0d unknown",
                          mismatches, compared, pulse_errors, MACROS * patterns, unknowns);
    end else if (bank_both < MACROS || units_covered < units) begin
      failure = $sformatf("only %0d of %0d bank gates and %0d of %0d units saw both enables", bank_both, MACROS,
                          units_covered, units);
    end
    if (failure == "") begin
      $display("pass: %0d patterns, %0d register values and %0d bank pulses match the reference, both enables at %0d bank gates and in %0d units",
               patterns, compared, MACROS * patterns, MACROS, units);
    end else begin
      $display("fail: %s", failure);
    end
    $finish;
  end

endmodule

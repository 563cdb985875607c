// Laser-code vector comparison

module code_vectors (
  input  logic       clk,
  input  logic [9:0] las_r,
  input  logic [9:0] las_g,
  input  logic [9:0] las_b,
  input  logic       las_valid
);

  localparam int DEPTH = 16384;
  localparam logic [63:0] END_MARKER = '1;

  logic [63:0] vectors [DEPTH];
  longint edge_count = 0;
  longint origin = 0;
  bit armed = 0;
  bit finished = 0;
  int index = 0;
  int compared = 0;
  int mismatches = 0;
  string name = "";

  // read one scenario's file
  task automatic load(input string scenario);
    for (int i = 0; i < DEPTH; i++) vectors[i] = END_MARKER;
    name = scenario;
    $readmemh({"tests/cases/codes_", scenario, ".hex"}, vectors);
    index = 0;
    compared = 0;
    finished = vectors[0] == END_MARKER;
    if (finished) begin
      mismatches++;
      $display("BENCH FAIL: vector file of %s is empty", scenario);
    end
  endtask

  // compare from now on, with edge 0 at the given clk rising edge
  task automatic arm(input longint edge_zero);
    origin = edge_zero;
    armed = !finished;
  endtask

  // edge of the next listed sample, relative to edge 0
  function automatic longint next_edge();
    return longint'(vectors[index][62:32]);
  endfunction

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    logic [29:0] expected_codes;
    if (armed) begin
      if (edge_count - origin > next_edge()) begin
        mismatches++;
        $display("BENCH FAIL: %s vector at edge %0d passed unchecked", name, next_edge());
        index++;
      end else if (edge_count - origin == next_edge()) begin
        expected_codes = vectors[index][29:0];
        compared++;
        if (las_valid !== vectors[index][30] || {las_r, las_g, las_b} !== expected_codes) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("BENCH FAIL: %s edge %0d (clk edge %0d): expected valid %b codes %0d %0d %0d, seen %b %0d %0d %0d",
                     name, next_edge(), edge_count, vectors[index][30], expected_codes[29:20], expected_codes[19:10],
                     expected_codes[9:0], las_valid, las_r, las_g, las_b);
          end
        end
        index++;
      end
      if (vectors[index] == END_MARKER) begin
        armed = 0;
        finished = 1;
        $display("bench: %s compared %0d samples, %0d mismatches", name, compared, mismatches);
      end
    end
  end

endmodule

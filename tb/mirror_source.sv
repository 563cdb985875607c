// Mirror sync source

module mirror_source (
  input  logic clk,
  output logic mir_sync
);

  localparam int PERIOD_SLOTS = 8;

  // rising-edge count of clk since time zero
  longint edge_count = 0;

  // schedule in clk edges: rise k is taken at edge rise_edge, the next one a period later
  bit enabled = 0;
  longint rise_edge = 0;
  longint fall_edge = 0;
  int periods [PERIOD_SLOTS];
  int period_count = 1;
  int period_index = 0;
  int rises = 0;
  longint rise_edges [$];

  initial begin
    mir_sync = 1'b0;
  end

  // run from rise 0 taken at clk edge first_edge, with a repeated list of periods
  task automatic start(input longint first_edge, input int period_list [PERIOD_SLOTS], input int count);
    periods = period_list;
    period_count = count;
    period_index = 0;
    rise_edge = first_edge;
    fall_edge = first_edge + periods[0] / 2;
    rises = 0;
    rise_edges.delete();
    enabled = 1;
  endtask

  // replace the period list; the rise already scheduled begins the first new period
  task automatic change_periods(input int period_list [PERIOD_SLOTS], input int count);
    periods = period_list;
    period_count = count;
    period_index = 0;
  endtask

  // run again after a stop, keeping the record of earlier rises
  task automatic resume(input longint first_edge);
    period_index = 0;
    rise_edge = first_edge;
    fall_edge = first_edge + periods[0] / 2;
    enabled = 1;
  endtask

  // stop with mir_sync low
  task automatic stop();
    enabled = 0;
    mir_sync = 1'b0;
  endtask

  always @(posedge clk) begin
    edge_count++;
  end

  // change only on falling edges, so that the edge taken is unambiguous
  always @(negedge clk) begin
    if (enabled) begin
      if (edge_count + 1 == rise_edge) begin
        mir_sync = 1'b1;
        rise_edges.push_back(rise_edge);
        rises++;
        fall_edge = rise_edge + periods[period_index] / 2;
        rise_edge = rise_edge + periods[period_index];
        period_index = (period_index + 1) % period_count;
      end else if (edge_count + 1 == fall_edge) begin
        mir_sync = 1'b0;
      end
    end
  end

endmodule

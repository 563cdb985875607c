// Line window search

module pos_arcsine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_start,
  input  logic [9:0]  amplitude,
  input  logic [9:0]  centre,
  input  logic        probe_reached,
  output logic [9:0]  amplitude_operand,
  output logic [9:0]  centre_operand,
  output logic        probe_issue,
  output logic [16:0] probe_index,
  output logic        probe_right,
  output logic [16:0] left_result,
  output logic [16:0] right_result,
  output logic        done
);

  import pxr_pkg::*;

  localparam logic [9:0] MIDDLE = 10'd424;
  localparam logic [9:0] JOINT_BASE = 10'd427;
  // last index below each edge for the reset geometry (A 512, C 424) on the cosine table
  localparam logic [16:0] RESET_LEFT = 17'd24821;
  localparam logic [16:0] RESET_RIGHT = 17'd106248;

  logic [9:0]  amplitude_pending;
  logic [9:0]  centre_pending;
  logic [9:0]  spread;
  logic [9:0]  centre_low;
  logic [9:0]  centre_high;
  logic [9:0]  centre_joint;
  logic        changed;
  logic        busy;
  logic [4:0]  bit_index;
  logic [1:0]  round;
  logic [16:0] bound;
  logic [16:0] bound_next;

  // limit the centre jointly with the amplitude, one cycle behind the register file
  assign spread = amplitude > JOINT_BASE ? amplitude - JOINT_BASE : 10'd0;
  assign centre_low = MIDDLE - spread;
  assign centre_high = MIDDLE + spread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_pending <= 10'(AMPLITUDE_RESET);
      centre_pending <= 10'(CENTRE_RESET);
    end else begin
      amplitude_pending <= amplitude;
      centre_pending <= centre_joint;
    end
  end

  always_comb begin
    if (centre < centre_low) begin
      centre_joint = centre_low;
    end else if (centre > centre_high) begin
      centre_joint = centre_high;
    end else begin
      centre_joint = centre;
    end
  end

  // restart whenever the pending geometry moves away from the operands, and report done a cycle later
  assign changed = amplitude_pending != amplitude_operand || centre_pending != centre_operand;

  // probe one index per round of four sample starts
  // The probe enters stage 1 at the round's first sample start and its x reaches the compare six cycles later, at the fourth.
  assign probe_index = bound | (17'd1 << bit_index);
  assign probe_issue = busy && sample_start && round == 2'd0;
  assign bound_next = probe_reached ? bound : probe_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b1;
    end else begin
      done <= !busy && !changed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_operand <= 10'(AMPLITUDE_RESET);
      centre_operand <= 10'(CENTRE_RESET);
      left_result <= RESET_LEFT;
      right_result <= RESET_RIGHT;
      busy <= 1'b0;
      probe_right <= 1'b0;
      bit_index <= '0;
      round <= '0;
      bound <= '0;
    end else if (changed) begin
      amplitude_operand <= amplitude_pending;
      centre_operand <= centre_pending;
      busy <= 1'b1;
      probe_right <= 1'b0;
      bit_index <= 5'd16;
      round <= '0;
      bound <= '0;
    end else if (busy && sample_start) begin
      round <= round + 2'd1;
      if (round == 2'd3) begin
        if (bit_index != '0) begin
          bound <= bound_next;
          bit_index <= bit_index - 5'd1;
        end else if (!probe_right) begin
          left_result <= bound_next;
          probe_right <= 1'b1;
          bit_index <= 5'd16;
          bound <= '0;
        end else begin
          right_result <= bound_next;
          busy <= 1'b0;
        end
      end
    end
  end

endmodule

// Reciprocal divider

module pos_divider #(
  parameter int DIVISOR_WIDTH = 20,
  parameter int QUOTIENT_WIDTH = 20,
  parameter int DIVIDEND_LOG2 = 37
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      finish,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);
  localparam logic [DIVISOR_WIDTH-1:0] FIRST_REMAINDER = DIVISOR_WIDTH'(1) << (DIVIDEND_LOG2 - QUOTIENT_WIDTH);
  localparam logic [COUNT_WIDTH-1:0] STEPS = COUNT_WIDTH'(QUOTIENT_WIDTH);

  logic [DIVISOR_WIDTH-1:0]   divisor_q;
  logic [DIVISOR_WIDTH-1:0]   remainder;
  logic [QUOTIENT_WIDTH-2:0]  partial;
  logic [COUNT_WIDTH-1:0]     count;
  logic                       saturate;
  logic [DIVISOR_WIDTH:0]     doubled;
  logic [DIVISOR_WIDTH+1:0]   difference;
  logic                       fits;
  logic [QUOTIENT_WIDTH-1:0]  partial_next;

  // restoring step, one quotient bit per cycle
  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b0, divisor_q};
  assign fits = !difference[DIVISOR_WIDTH+1];
  assign partial_next = {partial, fits};

  // flag the last step, when the quotient is valid, unless a new start overrides it
  assign finish = (count == COUNT_WIDTH'(1)) && !start;

  // load operands or iterate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      remainder <= '0;
      partial <= '0;
      count <= '0;
      saturate <= 1'b0;
    end else if (start) begin
      divisor_q <= divisor;
      remainder <= FIRST_REMAINDER;
      partial <= '0;
      count <= STEPS;
      saturate <= divisor <= FIRST_REMAINDER;
    end else if (count != '0) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : doubled[DIVISOR_WIDTH-1:0];
      partial <= partial_next[QUOTIENT_WIDTH-2:0];
      count <= count - COUNT_WIDTH'(1);
    end
  end

  // saturate a quotient that overflows
  assign quotient = saturate ? '1 : partial_next;

endmodule

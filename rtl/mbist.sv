// Line buffer memory test

module mbist
  import pxr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // control and status
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic                    pass,
  output logic [BANKS-1:0]        fail,
  input  logic [BANKS-1:0]        bank_fail,

  // arbiter hold
  output logic                    hold,

  // test port to every bank
  output logic                    bist_mode,
  output logic                    bist_enable,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic                    bist_data_even,
  output logic                    bist_data_odd,
  output logic [ADDRESS_BITS-1:0] bist_address_port,
  output logic                    bist_clear,
  output logic                    bist_compare,
  output logic                    bist_expect_even,
  output logic                    bist_expect_odd
);

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_ENTER,
    TEST_RUN,
    TEST_EXIT
  } test_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDRESS_BITS-1:0] TOP_ADDRESS = '1;

  test_state_t             state;
  logic [1:0]              wait_count;
  logic                    background;
  logic [2:0]              element;
  logic [ADDRESS_BITS-1:0] address;
  logic                    second_op;

  // decode the march C- element
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic                    single_op;
  logic                    descending;
  logic                    next_descending;
  logic                    element_end;
  logic                    address_end;
  logic                    last_op;
  logic                    op_write;
  logic                    op_value;
  logic                    op_even;
  logic                    op_odd;

  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_end = single_op || second_op;
  assign address_end = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign last_op = background && (element == LAST_ELEMENT) && address_end;

  // decode the operation and its data
  // The second background is a checkerboard: bit i of word a holds the value xor (i + a) mod 2.
  assign op_write = (element == 3'd0) || second_op;
  assign op_value = op_write ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign op_even = op_value ^ (background && address[0]);
  assign op_odd = op_value ^ (background && !address[0]);

  // sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_IDLE;
      wait_count <= '0;
      hold <= 1'b0;
      bist_mode <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        TEST_IDLE: begin
          if (start) begin
            state <= TEST_ENTER;
            wait_count <= '0;
            hold <= 1'b1;
            done <= 1'b0;
            bist_clear <= 1'b1;
          end
        end

        // idle the banks for one grant before and one after the mode change
        TEST_ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= TEST_RUN;
            bist_mode <= 1'b1;
          end
        end

        TEST_RUN: begin
          if (last_op) begin
            state <= TEST_EXIT;
            wait_count <= '0;
          end
        end

        // wait for the last compare before reporting
        TEST_EXIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_mode <= 1'b0;
            hold <= 1'b0;
          end
          if (wait_count == 2'd2) begin
            state <= TEST_IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= TEST_IDLE;
        end
      endcase
    end
  end

  // step through elements, addresses and backgrounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (state == TEST_ENTER) begin
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (state == TEST_RUN) begin
      if (!element_end) begin
        second_op <= 1'b1;
      end else if (!address_end) begin
        second_op <= 1'b0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else begin
        second_op <= 1'b0;
        address <= next_descending ? TOP_ADDRESS : '0;
        if (element == LAST_ELEMENT) begin
          background <= 1'b1;
          element <= '0;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // register the operation, the grant stage of the test port
  logic [ADDRESS_BITS-1:0] bist_address;
  logic                    compare_delay;
  logic                    even_delay;
  logic                    odd_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data_even <= 1'b0;
      bist_data_odd <= 1'b0;
    end else begin
      bist_enable <= state == TEST_RUN;
      bist_write <= (state == TEST_RUN) && op_write;
      bist_read <= (state == TEST_RUN) && !op_write;
      if (state == TEST_RUN) begin
        bist_address <= address;
        bist_data_even <= op_even;
        bist_data_odd <= op_odd;
      end
    end
  end

  // launch the shared test address on the falling edge
  // Like the bank port registers it has no reset: it copies the reset address at every
  // falling edge, which avoids a reset recovery path of half a period.
  always_ff @(negedge clk) begin
    bist_address_port <= bist_address;
  end

  // delay the expected data to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= 1'b0;
      even_delay <= 1'b0;
      odd_delay <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect_even <= 1'b0;
      bist_expect_odd <= 1'b0;
    end else begin
      compare_delay <= bist_read;
      even_delay <= bist_data_even;
      odd_delay <= bist_data_odd;
      bist_compare <= compare_delay;
      bist_expect_even <= even_delay;
      bist_expect_odd <= odd_delay;
    end
  end

  // report the status
  assign busy = state != TEST_IDLE;
  assign fail = bank_fail;
  assign pass = done && !(|bank_fail);

endmodule

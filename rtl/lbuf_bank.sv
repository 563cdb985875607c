// Line buffer bank

module lbuf_bank
  import pxr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // grant from the arbiter
  input  logic                    grant_read,
  input  logic                    grant_write,
  input  logic [ADDRESS_BITS-1:0] grant_address,
  input  logic [WORD_BITS-1:0]    write_data,

  // memory test port
  input  logic                    bist_mode,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [WORD_BITS-1:0]    bist_data,
  input  logic                    bist_clear,
  input  logic                    bist_compare,
  input  logic                    bist_expect_even,
  input  logic                    bist_expect_odd,
  output logic                    bist_fail,

  // captured read data
  output logic [WORD_BITS-1:0]    read_data
);

  logic                    enable_port;
  logic                    write_port;
  logic                    read_port;
  logic [ADDRESS_BITS-1:0] address_port;
  logic                    bist_mode_port;
  logic                    bist_enable_port;
  logic                    bist_write_port;
  logic                    bist_read_port;
  logic [ADDRESS_BITS-1:0] bist_address_port;
  logic                    memory_clk;
  logic [WORD_BITS-1:0]    memory_data;
  logic                    capture_pending;
  logic [WORD_BITS-1:0]    expected;

  // register the macro inputs on the falling edge
  // They launch half a period before the macro clock, which covers the macro's input hold.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_port <= 1'b0;
      write_port <= 1'b0;
      read_port <= 1'b0;
      address_port <= '0;
      bist_mode_port <= 1'b0;
      bist_enable_port <= 1'b0;
      bist_write_port <= 1'b0;
      bist_read_port <= 1'b0;
      bist_address_port <= '0;
    end else begin
      enable_port <= grant_read || grant_write;
      write_port <= grant_write;
      read_port <= grant_read;
      address_port <= grant_address;
      bist_mode_port <= bist_mode;
      bist_enable_port <= bist_enable;
      bist_write_port <= bist_write;
      bist_read_port <= bist_read;
      bist_address_port <= bist_address;
    end
  end

  // gate the macro clock to its accesses
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_port || bist_enable_port),
    .test_enable (test_mode),
    .gclk        (memory_clk)
  );

  // access the macro
  sram_256x48 u_memory (
    .clk             (memory_clk),
    .enable          (enable_port),
    .write           (write_port),
    .read            (read_port),
    .address         (address_port),
    .write_data      (write_data),
    .read_data       (memory_data),
    .bist_mode       (bist_mode_port),
    .bist_enable     (bist_enable_port),
    .bist_write      (bist_write_port),
    .bist_read       (bist_read_port),
    .bist_address    (bist_address_port),
    .bist_write_data (bist_data)
  );

  // capture the read data one cycle after the macro clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      read_data <= '0;
    end else begin
      capture_pending <= (enable_port && read_port) || (bist_enable_port && bist_read_port);
      if (capture_pending) begin
        read_data <= memory_data;
      end
    end
  end

  // compare test reads with the background
  assign expected = {(WORD_BITS / 2){bist_expect_odd, bist_expect_even}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && (read_data != expected)) begin
      bist_fail <= 1'b1;
    end
  end

  // check that no access meets a change of A_BIST_EN
  // The port registers copy their inputs on every falling edge, so the inputs are the next
  // cycle's pins: a mode change needs both cycles idle. A reset clears the port registers at
  // once, whatever the macro is doing, so the rule is not checked while reset is asserted.
  assert property (@(negedge clk) disable iff (!rst_n) !((bist_mode != bist_mode_port)
    && (enable_port || bist_enable_port || grant_read || grant_write || bist_enable)));

endmodule

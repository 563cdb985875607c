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
  input  logic                    bist_data_even,
  input  logic                    bist_data_odd,
  input  logic [ADDRESS_BITS-1:0] bist_address_port,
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
  logic                    bist_even_port;
  logic                    bist_odd_port;
  logic [WORD_BITS-1:0]    bist_data_port;
  logic                    memory_clk;
  logic [WORD_BITS-1:0]    memory_data;
  logic                    capture_pending;
  logic [WORD_BITS-1:0]    expected;

  // register the macro inputs on the falling edge
  // They launch half a period before the macro clock, which covers the macro's input hold.
  // The port registers have no reset, to avoid a reset recovery path of half a period. They
  // copy registers that are reset, and every reset spans a falling edge, so they clear in it.
  always_ff @(negedge clk) begin
    enable_port <= grant_read || grant_write;
    write_port <= grant_write;
    read_port <= grant_read;
    address_port <= grant_address;
  end

  // register the test controls beside this macro
  // Like the registers above they have no reset. Keep them, or synthesis merges the same
  // registers of all banks into one set that must reach every macro of the column in half a
  // period.
  (* keep *)
  always_ff @(negedge clk) begin
    bist_mode_port <= bist_mode;
    bist_enable_port <= bist_enable;
    bist_write_port <= bist_write;
    bist_read_port <= bist_read;
    bist_even_port <= bist_data_even;
    bist_odd_port <= bist_data_odd;
  end

  // spread the test background over the word
  assign bist_data_port = {(WORD_BITS / 2){bist_odd_port, bist_even_port}};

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
    .bist_write_data (bist_data_port)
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
  // cycle's pins: a mode change needs both cycles idle. The check is an immediate assertion
  // because Icarus does not compile concurrent ones.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // A reset clears the grants and the test state whatever the macro is doing, so the rule
      // is not checked during reset.
    end else begin
      assert (!((bist_mode != bist_mode_port) && (enable_port || bist_enable_port || grant_read || grant_write || bist_enable)));
    end
  end

endmodule

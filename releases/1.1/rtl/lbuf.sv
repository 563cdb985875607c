// Line buffer

module lbuf
  import pxr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // fill port
  input  logic                             fill_valid,
  input  logic                             fill_parity,
  input  logic [ADDRESS_BITS-1:0]          fill_address,
  input  logic [3:0][2:0]                  fill_slot,
  output logic [BANKS-1:0][WORD_BITS-1:0]  bank_rdata,

  // write port
  input  logic                             write_valid,
  input  logic [3:0]                       write_bank,
  input  logic [ADDRESS_BITS-1:0]          write_address,
  input  logic [WORD_BITS-1:0]             write_data,
  output logic                             write_ready,
  output logic                             buffer_clear,

  // memory test
  input  logic                             bist_start,
  output logic                             bist_busy,
  output logic                             bist_done,
  output logic                             bist_pass,
  output logic [BANKS-1:0]                 bist_fail
);

  logic [BANKS-1:0]                   grant_read;
  logic [BANKS-1:0]                   grant_write;
  logic [BANKS-1:0][ADDRESS_BITS-1:0] grant_address;
  logic [WORD_BITS-1:0]               write_data_port;
  logic                               bist_hold;
  logic                               bist_mode;
  logic                               bist_enable;
  logic                               bist_write;
  logic                               bist_read;
  logic                               bist_data_even;
  logic                               bist_data_odd;
  logic [ADDRESS_BITS-1:0]            bist_address_port;
  logic                               bist_clear;
  logic                               bist_compare;
  logic                               bist_expect_even;
  logic                               bist_expect_odd;
  logic [BANKS-1:0]                   bank_fail;

  // arbitrate fills and writes
  lbuf_arb u_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_parity     (fill_parity),
    .fill_address    (fill_address),
    .fill_slot       (fill_slot),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .buffer_clear    (buffer_clear),
    .bist_hold       (bist_hold),
    .grant_read      (grant_read),
    .grant_write     (grant_write),
    .grant_address   (grant_address),
    .write_data_port (write_data_port)
  );

  // run the memory test
  mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (bist_start),
    .busy              (bist_busy),
    .done              (bist_done),
    .pass              (bist_pass),
    .fail              (bist_fail),
    .bank_fail         (bank_fail),
    .hold              (bist_hold),
    .bist_mode         (bist_mode),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_data_even    (bist_data_even),
    .bist_data_odd     (bist_data_odd),
    .bist_address_port (bist_address_port),
    .bist_clear        (bist_clear),
    .bist_compare      (bist_compare),
    .bist_expect_even  (bist_expect_even),
    .bist_expect_odd   (bist_expect_odd)
  );

  // place two banks per slot, even pairs then odd pairs
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lbuf_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .grant_read        (grant_read[b]),
      .grant_write       (grant_write[b]),
      .grant_address     (grant_address[b]),
      .write_data        (write_data_port),
      .bist_mode         (bist_mode),
      .bist_enable       (bist_enable),
      .bist_write        (bist_write),
      .bist_read         (bist_read),
      .bist_data_even    (bist_data_even),
      .bist_data_odd     (bist_data_odd),
      .bist_address_port (bist_address_port),
      .bist_clear        (bist_clear),
      .bist_compare      (bist_compare),
      .bist_expect_even  (bist_expect_even),
      .bist_expect_odd   (bist_expect_odd),
      .bist_fail         (bank_fail[b]),
      .read_data         (bank_rdata[b])
    );
  end

endmodule

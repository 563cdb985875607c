// Memory BIST with a faulty macro

`timescale 1ns/1ps

module bist_fault_tb;

  localparam logic [6:0] ADDRESS_BIST_CTRL = 7'h03;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h05;
  localparam logic [15:0] START = 16'h0001;
  localparam logic [15:0] BUSY = 16'h0001;
  localparam logic [15:0] DONE = 16'h0002;
  localparam logic [15:0] PASS = 16'h0004;
  localparam int BANKS = 14;

  // A run takes 5125 clk cycles, so BUSY must fall well within this many.
  localparam int WATCHDOG_CYCLES = 8000;

  logic       clk = 1'b0;
  logic       vid_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       mir_sync = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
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
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  int          cycles = 0;
  int          errors = 0;
  int          fault_bank = -1;
  logic [15:0] expected_fail = 16'h0000;

  always #3.63635 clk = ~clk;
  always #15.015 vid_clk = ~vid_clk;
  always @(posedge clk) cycles++;

  pxr_chip dut (.*);

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // Read one register and compare it with its expected value
  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name,
                                 output logic [15:0] data);
    u_spi.read(address, data);
    if (data !== expected) begin
      errors++;
      $display("bist_fault: %s reads 0x%04h, expected 0x%04h", name, data, expected);
    end else begin
      $display("bist_fault: %s reads 0x%04h", name, data);
    end
  endtask

  // watchdog
  initial begin
    #200000;
    $display("fail: watchdog, no verdict after 200 us");
    $finish;
  end

  initial begin
    logic [15:0] status;
    logic [15:0] expected_status;
    logic [15:0] final_status;
    logic [15:0] final_fail;
    int          start_cycle;

    if ($value$plusargs("fault_bank=%d", fault_bank)) begin
      if (fault_bank < 0 || fault_bank >= BANKS) begin
        $display("fail: fault_bank %0d is not a bank", fault_bank);
        $finish;
      end
      expected_fail = 16'h0001 << fault_bank;
      $display("bist_fault: fault in bank %0d, expecting BIST_FAIL 0x%04h and no PASS", fault_bank, expected_fail);
    end else begin
      $display("bist_fault: no fault, expecting PASS");
    end

    // reset the chip from its random start
    // A simulator applies an asynchronous reset only at its edge, so the reset is held while clk, vid_clk and a few
    // spi_sck edges pass.
    u_spi.clock_deselected(4);
    #100;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    expect_register(ADDRESS_BIST_STATUS, 16'h0000, "BIST_STATUS after reset", status);

    // start the march through the SPI port
    $display("bist_fault: writing BIST_CTRL.START at clk cycle %0d", cycles);
    u_spi.write(ADDRESS_BIST_CTRL, START);
    start_cycle = cycles;
    expect_register(ADDRESS_BIST_STATUS, BUSY, "BIST_STATUS while running", status);

    // poll until BUSY falls
    do begin
      u_spi.read(ADDRESS_BIST_STATUS, status);
    end while (status[0] === 1'b1 && cycles - start_cycle < WATCHDOG_CYCLES);
    if (status[0] !== 1'b0) begin
      $display("fail: BIST still busy %0d clk cycles after the start (BIST_STATUS 0x%04h)", cycles - start_cycle, status);
      $finish;
    end
    $display("bist_fault: BUSY low %0d clk cycles after the start", cycles - start_cycle);

    // check the verdict
    expected_status = expected_fail == 0 ? (DONE | PASS) : DONE;
    expect_register(ADDRESS_BIST_STATUS, expected_status, "BIST_STATUS when done", final_status);
    expect_register(ADDRESS_BIST_FAIL, expected_fail, "BIST_FAIL when done", final_fail);
    if (u_spi.miso_faults != 0) begin
      errors++;
      $display("bist_fault: %0d MISO faults", u_spi.miso_faults);
    end

    if (errors == 0) begin
      $display("pass: BIST_STATUS 0x%04h, BIST_FAIL 0x%04h", final_status, final_fail);
    end else begin
      $display("fail: BIST_STATUS 0x%04h, BIST_FAIL 0x%04h, expected 0x%04h, 0x%04h (%0d errors)", final_status, final_fail,
               expected_status, expected_fail, errors);
    end
    $finish;
  end

endmodule

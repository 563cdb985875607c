// Four-state reset check of pxr_chip

`timescale 1ns/1ps

module pxr_fourstate_tb;

  logic       clk = 1'b0;
  logic       vid_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       rst_n = 1'b0;
  logic       mir_sync = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       spi_cs_n = 1'b1;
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
  int         errors = 0;
  int         checks = 0;

  always #3.63635 clk = ~clk;
  always #15.015 vid_clk = ~vid_clk;

  pxr_chip dut (.*);

  // check every control output for unknown bits
  // A reduction XOR is unknown when any bit is X or Z.
  task automatic check_outputs(input string when);
    checks++;
    if ((^{las_valid, las_clk, spi_miso}) === 1'bx) begin
      errors++;
      $display("fourstate: %s: unknown control output: las_valid=%b las_clk=%b spi_miso=%b", when, las_valid, las_clk, spi_miso);
    end
    if ((^{las_r, las_g, las_b}) === 1'bx) begin
      errors++;
      $display("fourstate: %s: unknown laser code: r=%b g=%b b=%b", when, las_r, las_g, las_b);
    end
  endtask

  initial begin
    $display("fourstate: reset held for 100 ns with every input driven");
    #100;
    rst_n = 1'b1;

    // give every synchronizer and the divider time to settle
    $display("fourstate: reset released, checking outputs for 2000 clk cycles");
    repeat (2000) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // clock the SPI front end through one idle frame
    $display("fourstate: one SPI read of the identifier");
    spi_cs_n = 1'b0;
    repeat (32) begin
      #25 spi_sck = 1'b1;
      check_outputs("during SPI read");
      #25 spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    repeat (100) begin
      @(negedge clk);
      check_outputs("after SPI read");
    end

    if (errors == 0) begin
      $display("fourstate: %0d checks, 0 failed", checks);
      $display("1 passed, 0 failed");
    end else begin
      $display("fourstate: %0d checks, %0d failed", checks, errors);
      $display("0 passed, 1 failed");
    end
    $finish(errors != 0);
  end

endmodule

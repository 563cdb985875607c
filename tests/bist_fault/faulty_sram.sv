// Line buffer SRAM with one stuck bit

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  reg [47:0] memory [0:255];
  reg [47:0] read_latch;
  reg [47:0] stored;

  // fault of this instance
  integer    bank = -1;
  reg        output_fault = 1'b0;
  reg        cell_fault = 1'b0;
  integer    fault_bit = 0;
  integer    fault_word = 0;
  reg        fault_value = 1'b0;
  string     path;
  string     kind;
  integer    chosen;
  integer    value;

  // select the port
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [47:0] merged = (memory[address] & ~mask) | (data & mask);

  // find the bank number in the instance path
  // The path is g_bank[N] in the RTL and in the flattened netlist alike.
  function automatic integer bank_of(input string name);
    string key;
    integer number;
    key = "g_bank[";
    bank_of = -1;
    for (integer position = 0; position + key.len() < name.len(); position++) begin
      if (name.substr(position, position + key.len() - 1) == key) begin
        number = 0;
        for (integer digit = position + key.len(); digit < name.len() && name[digit] >= "0" && name[digit] <= "9"; digit++) begin
          number = number * 10 + (name[digit] - "0");
        end
        bank_of = number;
      end
    end
  endfunction

  // arm the fault named by the plusargs
  initial begin
    path = $sformatf("%m");
    bank = bank_of(path);
    if (bank < 0) begin
      $display("fail: no bank number in the macro path %s", path);
      $finish;
    end
    if ($value$plusargs("fault_bank=%d", chosen) && chosen == bank) begin
      kind = "output";
      value = 0;
      void'($value$plusargs("fault_kind=%s", kind));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_value=%d", value));
      fault_value = value[0];
      if (fault_bit < 0 || fault_bit > 47 || fault_word < 0 || fault_word > 255 || value < 0 || value > 1) begin
        $display("fail: fault outside the macro: bit %0d, word %0d, value %0d", fault_bit, fault_word, value);
        $finish;
      end
      if (kind == "output") begin
        output_fault = 1'b1;
        $display("fault: bank %0d, data output bit %0d stuck at %0d (%s)", bank, fault_bit, value, path);
      end else if (kind == "cell") begin
        cell_fault = 1'b1;
        $display("fault: bank %0d, bit %0d of word %0d stuck at %0d (%s)", bank, fault_bit, fault_word, value, path);
      end else begin
        $display("fail: unknown fault kind %s", kind);
        $finish;
      end
    end
  end

  // access the array
  // A read with the write enable is a write-through that returns the written data, as in the kit's model.
  always @(posedge clock) begin
    if (enable && write) begin
      stored = merged;
      if (cell_fault && address == fault_word) begin
        stored[fault_bit] = fault_value;
      end
      memory[address] <= stored;
      if (read) begin
        read_latch <= merged;
      end
    end else if (enable && read) begin
      read_latch <= memory[address];
    end
  end

  // drive the outputs
  genvar i;
  for (i = 0; i < 48; i = i + 1) begin : g_output
    assign A_DOUT[i] = (output_fault && fault_bit == i) ? fault_value : read_latch[i];
  end

endmodule

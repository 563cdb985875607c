// Line buffer bank arbiter

module lbuf_arb
  import pxr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // fill port
  input  logic                                fill_valid,
  input  logic                                fill_parity,
  input  logic [ADDRESS_BITS-1:0]             fill_address,
  input  logic [3:0][2:0]                     fill_slot,

  // write port
  input  logic                                write_valid,
  input  logic [3:0]                          write_bank,
  input  logic [ADDRESS_BITS-1:0]             write_address,
  input  logic [WORD_BITS-1:0]                write_data,
  output logic                                write_ready,
  output logic                                buffer_clear,

  // memory test hold
  input  logic                                bist_hold,

  // bank grants
  output logic [BANKS-1:0]                    grant_read,
  output logic [BANKS-1:0]                    grant_write,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]  grant_address,
  output logic [WORD_BITS-1:0]                write_data_port
);

  logic                    ready;
  logic [BANKS-1:0]        fill_hit;
  logic [BANKS-1:0]        write_select;
  logic                    fill_active;
  logic [2:0]              write_slot;
  logic                    fill_meets_write;
  logic                    write_blocked;
  logic [WORD_BITS-1:0]    grant_data;

  // mark the buffer ready one edge after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // decode the fill banks, one per window row
  assign fill_active = fill_valid && !bist_hold;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_hit[b] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if ((fill_slot[j] == 3'(b >> 1)) && (fill_parity == 1'(b & 1))) begin
          fill_hit[b] = fill_active;
        end
      end
    end
  end

  // decode the write bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_select[b] = write_bank == 4'(b);
    end
  end

  // let a fill win its banks and the write wait
  // The write's slot is compared with the four fill slots directly rather than through the
  // bank decode, which keeps write_ready shallow on its way to the video side.
  assign write_slot = write_bank[3:1];

  always_comb begin
    fill_meets_write = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (fill_slot[j] == write_slot) begin
        fill_meets_write = 1'b1;
      end
    end
  end

  assign write_blocked = fill_active && (fill_parity == write_bank[0]) && fill_meets_write;
  assign write_ready = ready && !bist_hold && !write_blocked;

  // drop video words while the buffer is in reset or under test
  assign buffer_clear = !ready || bist_hold;

  // register the grants and their addresses
  // Address and data load for any waiting write, granted or not. Without a grant the bank
  // stays disabled, so only the grant bits need write_ready, which arrives late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_read <= '0;
      grant_write <= '0;
      grant_address <= '0;
      grant_data <= '0;
    end else begin
      grant_read <= fill_hit;
      grant_write <= (write_valid && write_ready) ? write_select : '0;
      for (int b = 0; b < BANKS; b++) begin
        if (fill_hit[b]) begin
          grant_address[b] <= fill_address;
        end else if (write_valid && write_select[b]) begin
          grant_address[b] <= write_address;
        end
      end
      if (write_valid) begin
        grant_data <= write_data;
      end
    end
  end

  // launch the shared write data on the falling edge
  // This register has no reset: it copies the reset grant data at every falling edge, and a
  // reset recovery path of half a period would be needed otherwise.
  always_ff @(negedge clk) begin
    write_data_port <= grant_data;
  end

endmodule

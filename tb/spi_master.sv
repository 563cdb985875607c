// SPI master, mode 0

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // timing, in ns
  real half_period_ns = 25.0;
  real select_setup_ns = 25.0;
  real select_hold_ns = 25.0;
  real deselect_ns = 50.0;

  // deselect this long after the last rising edge, before sck falls (negative: after the falling edge)
  real early_deselect_ns = -1.0;

  // record of the transfers and of MISO faults
  int transfers = 0;
  int miso_faults = 0;
  realtime last_edge_time = 0;
  realtime deselect_time = -1000.0;
  bit busy = 0;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // report a MISO fault with the edge after which it was seen
  task automatic miso_fault(input int edge_number, input logic seen, input logic expected);
    miso_faults++;
    if (miso_faults <= 10) begin
      $display("BENCH FAIL: %t spi_miso %b after rising edge %0d, expected %b", $realtime, seen, edge_number, expected);
    end
  endtask

  // one frame of the given length; MISO must be 0 before the read phase and steady within each read bit
  task automatic transfer(input logic read, input logic [6:0] address, input logic [15:0] write_data,
                          input int bits, output logic [15:0] read_data);
    logic [31:0] frame;
    logic launched;
    bit early;
    frame = {read, address, 8'h00, write_data};
    read_data = '0;
    launched = 1'b0;
    early = 0;

    // one transfer at a time
    while (busy) #(half_period_ns);
    busy = 1;

    // keep the minimum deselect time
    if ($realtime < deselect_time + deselect_ns) begin
      #(deselect_time + deselect_ns - $realtime);
    end
    spi_mosi = frame[31];
    spi_cs_n = 1'b0;

    for (int edge_number = 1; edge_number <= bits; edge_number++) begin
      // check the bit held before this rising edge
      if (edge_number == 1) begin
        #(select_setup_ns - 1.0);
      end else begin
        #(half_period_ns - 1.0);
      end
      if (spi_miso !== launched) miso_fault(edge_number - 1, spi_miso, launched);
      #1.0;

      spi_sck = 1'b1;
      last_edge_time = $realtime;

      // take the bit launched by this edge; MISO is 0 outside the read data and in a write
      #2.0;
      if (edge_number < 16 || edge_number >= 32 || !read) begin
        launched = 1'b0;
        if (spi_miso !== 1'b0) miso_fault(edge_number, spi_miso, 1'b0);
      end else begin
        launched = spi_miso;
        read_data[31 - edge_number] = spi_miso;
      end

      if (edge_number == bits && early_deselect_ns >= 0.0) begin
        #(early_deselect_ns - 2.0);
        spi_cs_n = 1'b1;
        early = 1;
        #(half_period_ns - early_deselect_ns);
      end else begin
        #(half_period_ns - 2.0);
      end
      spi_sck = 1'b0;
      if (edge_number < bits) begin
        spi_mosi = edge_number < 32 ? frame[31 - edge_number] : 1'b0;
      end
    end

    // deselect after the hold time
    if (!early) begin
      #(select_hold_ns);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    deselect_time = $realtime;
    #2.0;
    if (spi_miso !== 1'b0) miso_fault(-1, spi_miso, 1'b0);
    transfers++;
    busy = 0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    transfer(1'b0, address, data, 32, ignored);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    transfer(1'b1, address, 16'h0000, 32, data);
  endtask

  // clock another target on the shared bus while this one is deselected
  task automatic clock_deselected(input int edges);
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      spi_mosi = edge_number[0];
      #(half_period_ns);
      spi_sck = 1'b1;
      #2.0;
      if (spi_miso !== 1'b0) miso_fault(-1, spi_miso, 1'b0);
      #(half_period_ns - 2.0);
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    deselect_time = $realtime;
  endtask

endmodule

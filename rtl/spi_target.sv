// SPI target front end

module spi_target (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        rst_spi_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [6:0]  request_address,
  output logic        request_read,
  output logic [15:0] request_data,
  output logic        request_toggle,
  input  logic [15:0] read_data,
  input  logic        acknowledge_toggle
);

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [14:0] shift;
  logic [15:0] miso_shift;
  logic        acknowledge_synced;
  logic        answered;

  // clear the frame state while spi_cs_n is high
  // The release then comes from spi_cs_n falling ahead of the first edge, so no spi_sck edge is spent on it.
  assign frame_rst_n = rst_n && !spi_cs_n;

  // count and shift the frame bits
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      shift <= {shift[13:0], spi_mosi};
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // hold the request for clk until the next frame replaces it
  // spi_cs_n does not clear these, so a write completed on the last edge survives spi_cs_n rising at once.
  always_ff @(posedge spi_sck or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      request_address <= '0;
      request_read <= 1'b0;
      request_data <= '0;
      request_toggle <= 1'b0;
    end else if (bit_count == 6'd7) begin
      request_address <= {shift[5:0], spi_mosi};
      request_read <= shift[6];
      if (shift[6]) begin
        request_toggle <= !request_toggle;
      end
    end else if (bit_count == 6'd31 && !request_read) begin
      request_data <= {shift, spi_mosi};
      request_toggle <= !request_toggle;
    end
  end

  // synchronize the answer from clk
  cdc_sync u_acknowledge_sync (
    .clk   (spi_sck),
    .rst_n (rst_spi_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  assign answered = acknowledge_synced == request_toggle;

  // load read data on the edge that takes the last turnaround bit, then shift it out
  // read_data is stable once the answer has been synchronized, which qualifies the crossing.
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == 6'd15) begin
      miso_shift <= request_read && answered ? read_data : 16'd0;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

endmodule

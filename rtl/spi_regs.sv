// SPI register file

module spi_regs (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        rst_spi_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        out_enable,
  output logic        video_reset,
  output logic        core_reset,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [13:0] bist_fail,
  output logic [9:0]  amplitude,
  output logic [9:0]  centre,
  output logic [15:0] phase_offset,
  output logic [6:0]  frame_lag,
  input  logic        locked,
  input  logic        row_late,
  input  logic        fifo_overflow,
  input  logic        missed_pulse,
  input  logic [15:0] mirror_period,
  input  logic [15:0] line_period
);

  import pxr_pkg::*;

  localparam logic [15:0] CONFIG_VALUE = {8'd1, 4'd0, 4'(LANES)};

  logic [6:0]  request_address;
  logic        request_read;
  logic [15:0] request_data;
  logic        request_toggle;
  logic        request_synced;
  logic        request_seen;
  logic [1:0]  request_settle;
  logic        request_ready;
  logic        request_new;
  logic        write;
  logic        read;
  logic [15:0] read_data;
  logic        acknowledge_toggle;
  logic [15:0] register_value;
  logic [9:0]  amplitude_clamped;
  logic [9:0]  centre_clamped;
  logic [6:0]  lag_clamped;
  logic        row_late_flag;
  logic        overflow_flag;
  logic        missed_flag;
  logic [15:0] missed_count;

  // spi_sck front end
  spi_target u_target (
    .spi_sck            (spi_sck),
    .rst_n              (rst_n),
    .rst_spi_n          (rst_spi_n),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .request_address    (request_address),
    .request_read       (request_read),
    .request_data       (request_data),
    .request_toggle     (request_toggle),
    .read_data          (read_data),
    .acknowledge_toggle (acknowledge_toggle)
  );

  // take each request once its toggle has crossed
  // The address, direction and data are held in spi_sck registers that stay still until the next frame's eighth bit.
  // The synchronizer is cleared by rst_n alone, so that it samples the toggle while this side is still in reset.
  // The toggle is 0 whenever rst_n rises, so the release of this clear cannot catch a change.
  cdc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // take the toggle as seen until the synchronizer holds it
  // For the first two edges after this side leaves reset, the toggle is followed without a request and acknowledged
  // as it stands. The synchronizer's output then carries the toggle as it was at the edge at which this side left
  // reset: a frame that toggled it before that edge is not carried out, and one that toggles it after is. A count,
  // unlike a shift register of ones, has no twin elsewhere for synthesis to merge it with.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      request_settle <= '0;
      request_seen <= 1'b0;
    end else begin
      if (!request_ready) begin
        request_settle <= request_settle + 2'd1;
      end
      request_seen <= request_synced;
    end
  end

  assign request_ready = request_settle == 2'd2;
  assign request_new = request_ready && request_synced != request_seen;
  assign write = request_new && !request_read;
  assign read = request_new && request_read;

  // clamp written geometry to its range
  always_comb begin
    if (request_data[9:0] < 10'(AMPLITUDE_MIN)) begin
      amplitude_clamped = 10'(AMPLITUDE_MIN);
    end else if (request_data[9:0] > 10'(AMPLITUDE_MAX)) begin
      amplitude_clamped = 10'(AMPLITUDE_MAX);
    end else begin
      amplitude_clamped = request_data[9:0];
    end
  end

  always_comb begin
    if (request_data[9:0] < 10'(CENTRE_MIN)) begin
      centre_clamped = 10'(CENTRE_MIN);
    end else if (request_data[9:0] > 10'(CENTRE_MAX)) begin
      centre_clamped = 10'(CENTRE_MAX);
    end else begin
      centre_clamped = request_data[9:0];
    end
  end

  always_comb begin
    if (request_data[6:0] < 7'(FRAME_LAG_MIN)) begin
      lag_clamped = 7'(FRAME_LAG_MIN);
    end else if (request_data[6:0] > 7'(FRAME_LAG_MAX)) begin
      lag_clamped = 7'(FRAME_LAG_MAX);
    end else begin
      lag_clamped = request_data[6:0];
    end
  end

  // write the control and geometry registers
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      out_enable <= 1'b0;
      video_reset <= 1'b0;
      core_reset <= 1'b0;
      amplitude <= 10'(AMPLITUDE_RESET);
      centre <= 10'(CENTRE_RESET);
      phase_offset <= PHASE_OFFSET_RESET;
      frame_lag <= 7'(FRAME_LAG_RESET);
    end else if (write) begin
      case (request_address)
        REG_CTRL: begin
          out_enable <= request_data[0];
          video_reset <= request_data[1];
          core_reset <= request_data[2];
        end
        REG_AMPLITUDE: amplitude <= amplitude_clamped;
        REG_CENTRE: centre <= centre_clamped;
        REG_PHASE_OFFSET: phase_offset <= request_data;
        REG_FRAME_LAG: frame_lag <= lag_clamped;
        default: ;
      endcase
    end
  end

  // start memory BIST on a write of 1, unless it is running
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write && request_address == REG_BIST_CTRL && request_data[0] && !bist_busy;
    end
  end

  // keep the sticky status flags, a new event wins over a clear
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      row_late_flag <= 1'b0;
      overflow_flag <= 1'b0;
      missed_flag <= 1'b0;
    end else begin
      if (row_late) begin
        row_late_flag <= 1'b1;
      end else if (write && request_address == REG_STATUS && request_data[1]) begin
        row_late_flag <= 1'b0;
      end
      if (fifo_overflow) begin
        overflow_flag <= 1'b1;
      end else if (write && request_address == REG_STATUS && request_data[2]) begin
        overflow_flag <= 1'b0;
      end
      if (missed_pulse) begin
        missed_flag <= 1'b1;
      end else if (write && request_address == REG_STATUS && request_data[3]) begin
        missed_flag <= 1'b0;
      end
    end
  end

  // count missed pulses, a write clears the count before the pulse is added
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      missed_count <= '0;
    end else if (write && request_address == REG_MISSED_COUNT) begin
      missed_count <= {15'd0, missed_pulse};
    end else if (missed_pulse && missed_count != 16'hFFFF) begin
      missed_count <= missed_count + 16'd1;
    end
  end

  // select the register to read
  always_comb begin
    case (request_address)
      REG_ID: register_value = CHIP_ID;
      REG_CONFIG: register_value = CONFIG_VALUE;
      REG_CTRL: register_value = {13'd0, core_reset, video_reset, out_enable};
      REG_BIST_STATUS: register_value = {13'd0, bist_pass, bist_done, bist_busy};
      REG_BIST_FAIL: register_value = {2'd0, bist_fail};
      REG_AMPLITUDE: register_value = {6'd0, amplitude};
      REG_CENTRE: register_value = {6'd0, centre};
      REG_PHASE_OFFSET: register_value = phase_offset;
      REG_FRAME_LAG: register_value = {9'd0, frame_lag};
      REG_STATUS: register_value = {12'd0, missed_flag, overflow_flag, row_late_flag, locked};
      REG_MISSED_COUNT: register_value = missed_count;
      REG_MIRROR_PERIOD: register_value = mirror_period;
      REG_LINE_PERIOD: register_value = line_period;
      default: register_value = '0;
    endcase
  end

  // answer every request, capturing read data first
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_data <= '0;
      acknowledge_toggle <= 1'b0;
    end else if (request_new) begin
      if (read) begin
        read_data <= register_value;
      end
      acknowledge_toggle <= request_synced;
    end else if (!request_ready) begin
      acknowledge_toggle <= request_synced;
    end
  end

endmodule

// Video input and line writer

module vid_in
  import pxr_pkg::*;
(
  // pixel clock side
  input  logic                    vid_clk,
  input  logic                    vid_rst_n,
  input  logic [7:0]              vid_r,
  input  logic [7:0]              vid_g,
  input  logic [7:0]              vid_b,
  input  logic                    vid_vsync,
  input  logic                    vid_de,

  // core clock side
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // line buffer write port
  output logic                    write_valid,
  output logic [3:0]              write_bank,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0]    write_data,
  input  logic                    write_ready,
  input  logic                    buffer_clear,

  // line events and slot state
  output logic                    frame_start,
  output logic                    line_done,
  output logic [8:0]              line_done_index,
  output logic [SLOTS-1:0][8:0]   slot_line,
  output logic [SLOTS-1:0]        slot_complete,
  output logic                    fifo_overflow
);

  localparam int LINE_BITS = 9;
  localparam int PAIR_BITS = 9;
  localparam int FIFO_WIDTH = 1 + 3 + LINE_BITS + PAIR_BITS + WORD_BITS;
  localparam logic [9:0] LINE_LIMIT = 10'(IMAGE_HEIGHT);
  localparam logic [9:0] PIXEL_LIMIT = 10'(IMAGE_WIDTH);
  localparam logic [PAIR_BITS-1:0] LAST_PAIR = PAIR_BITS'(PAIRS_PER_LINE - 1);

  // map a line to its slot, line mod 7
  // Eight is one modulo seven, so the sum of the octal digits keeps the remainder.
  function automatic logic [2:0] slot_of_line(input logic [LINE_BITS-1:0] line);
    logic [4:0] digit_sum;
    logic [3:0] folded;
    digit_sum = 5'(line[8:6]) + 5'(line[5:3]) + 5'(line[2:0]);
    folded = 4'(digit_sum[4:3]) + 4'(digit_sum[2:0]);
    slot_of_line = (folded >= 4'd7) ? 3'(folded - 4'd7) : folded[2:0];
  endfunction

  logic video_arst_n;
  logic pixel_rst_n;
  logic writer_rst_n;

  // reset both sides while either reset is asserted
  assign video_arst_n = vid_rst_n & rst_n;

  reset_sync u_pixel_reset (
    .clk       (vid_clk),
    .arst_n    (video_arst_n),
    .test_mode (test_mode),
    .rst_n     (pixel_rst_n)
  );

  reset_sync u_writer_reset (
    .clk       (clk),
    .arst_n    (video_arst_n),
    .test_mode (test_mode),
    .rst_n     (writer_rst_n)
  );

  // capture the inputs
  logic [23:0] capture_pixel;
  logic        capture_vsync;
  logic        capture_de;

  always_ff @(posedge vid_clk or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      capture_pixel <= '0;
      capture_vsync <= 1'b0;
      capture_de <= 1'b0;
    end else begin
      capture_pixel <= {vid_r, vid_g, vid_b};
      capture_vsync <= vid_vsync;
      capture_de <= vid_de;
    end
  end

  // track lines and pixels
  logic                 vsync_last;
  logic                 de_last;
  logic [9:0]           next_line;
  logic [LINE_BITS-1:0] line_index;
  logic                 line_active;
  logic [9:0]           pixel_count;
  logic [23:0]          even_pixel;
  logic                 vsync_rise;
  logic                 de_rise;
  logic [9:0]           line_base;
  logic [LINE_BITS-1:0] line_now;
  logic                 active_now;
  logic [9:0]           pixel_index;
  logic                 push;
  logic                 fifo_full;
  logic                 overflow_toggle;
  logic                 pair_dropped;

  // find the frame and line starts
  assign vsync_rise = capture_vsync && !vsync_last;
  assign de_rise = capture_de && !de_last;
  assign line_base = vsync_rise ? 10'd0 : next_line;

  // select the line and pixel of this capture
  assign line_now = de_rise ? line_base[LINE_BITS-1:0] : line_index;
  assign active_now = de_rise ? (line_base < LINE_LIMIT) : (line_active && !vsync_rise);
  assign pixel_index = de_rise ? 10'd0 : pixel_count;

  // push a pair on every odd pixel of a stored line
  assign push = capture_de && active_now && (pixel_index < PIXEL_LIMIT) && pixel_index[0];

  // count lines from the frame start
  // Lines are ignored until the first vsync after reset, because the line number is unknown.
  always_ff @(posedge vid_clk or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      vsync_last <= 1'b0;
      de_last <= 1'b0;
      next_line <= LINE_LIMIT;
      line_index <= '0;
      line_active <= 1'b0;
    end else begin
      vsync_last <= capture_vsync;
      de_last <= capture_de;
      line_active <= active_now;
      if (de_rise) begin
        line_index <= line_base[LINE_BITS-1:0];
        next_line <= (line_base == LINE_LIMIT) ? LINE_LIMIT : line_base + 10'd1;
      end else if (vsync_rise) begin
        next_line <= 10'd0;
      end
    end
  end

  // count pixels and keep the even pixel of each pair
  always_ff @(posedge vid_clk or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      pixel_count <= '0;
      even_pixel <= '0;
    end else if (capture_de) begin
      pixel_count <= (pixel_index == PIXEL_LIMIT) ? PIXEL_LIMIT : pixel_index + 10'd1;
      if (!pixel_index[0]) begin
        even_pixel <= capture_pixel;
      end
    end
  end

  // toggle on every dropped pair
  always_ff @(posedge vid_clk or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (push && fifo_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // remember whether the previous pair was dropped
  // Pairs of a line are pushed in order, so a pair follows its stored predecessor exactly
  // when the previous push was not dropped. The writer then needs no pair or line compare.
  always_ff @(posedge vid_clk or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      pair_dropped <= 1'b0;
    end else if (push) begin
      pair_dropped <= fifo_full;
    end
  end

  // cross to the core clock
  logic [FIFO_WIDTH-1:0] push_word;
  logic [FIFO_WIDTH-1:0] head_word;
  logic                  fifo_empty;
  logic                  fifo_pop;

  // tag each word with its slot and order, which the pixel clock has time to compute
  assign push_word = {!pair_dropped, slot_of_line(line_now), line_now, pixel_index[9:1], capture_pixel, even_pixel};

  vid_fifo #(
    .WIDTH      (FIFO_WIDTH),
    .DEPTH_BITS (4)
  ) u_fifo (
    .write_clk   (vid_clk),
    .write_rst_n (pixel_rst_n),
    .push        (push),
    .push_word   (push_word),
    .full        (fifo_full),
    .read_clk    (clk),
    .read_rst_n  (writer_rst_n),
    .pop         (fifo_pop),
    .pop_word    (head_word),
    .empty       (fifo_empty)
  );

  // split the head word
  logic                 head_in_order;
  logic [2:0]           head_slot;
  logic [LINE_BITS-1:0] head_line;
  logic [PAIR_BITS-1:0] head_pair;
  logic [WORD_BITS-1:0] head_data;

  assign head_in_order = head_word[FIFO_WIDTH-1];
  assign head_slot = head_word[FIFO_WIDTH-2 -: 3];
  assign head_line = head_word[WORD_BITS + PAIR_BITS +: LINE_BITS];
  assign head_pair = head_word[WORD_BITS +: PAIR_BITS];
  assign head_data = head_word[WORD_BITS-1:0];

  // hold one write request
  logic [LINE_BITS-1:0] word_line;
  logic [PAIR_BITS-1:0] word_pair;
  logic [2:0]           word_slot;
  logic                 word_intact;
  logic                 word_taken;
  logic                 word_first;
  logic                 word_last;
  logic                 head_follows;

  assign word_taken = write_valid && write_ready;

  // pop when the register is free, and drop words while the buffer is cleared
  assign fifo_pop = !fifo_empty && (!write_valid || word_taken || buffer_clear);

  // check that the line arrives without a gap
  assign head_follows = (head_pair == '0) || (word_intact && head_in_order);

  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      write_valid <= 1'b0;
      word_line <= '0;
      word_pair <= '0;
      word_slot <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_intact <= 1'b0;
      write_data <= '0;
    end else begin
      if (fifo_pop) begin
        write_valid <= !buffer_clear;
      end else if (word_taken || buffer_clear) begin
        write_valid <= 1'b0;
      end

      if (fifo_pop && !buffer_clear) begin
        word_line <= head_line;
        word_pair <= head_pair;
        word_slot <= head_slot;
        word_first <= (head_line == '0) && (head_pair == '0);
        word_last <= head_pair == LAST_PAIR;
        write_data <= head_data;
      end

      if (buffer_clear) begin
        word_intact <= 1'b0;
      end else if (fifo_pop) begin
        word_intact <= head_follows;
      end
    end
  end

  // address the bank of the slot and parity
  assign write_bank = {word_slot, word_pair[0]};
  assign write_address = word_pair[PAIR_BITS-1:1];

  // raise the line events with the grant
  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      frame_start <= 1'b0;
      line_done <= 1'b0;
      line_done_index <= '0;
    end else begin
      frame_start <= word_taken && word_first;
      line_done <= word_taken && word_last;
      if (word_taken && word_last) begin
        line_done_index <= word_line;
      end
    end
  end

  // track the line held in each slot
  // A slot's flag clears when a word for it enters the request register, at least one edge
  // before that word's grant, so a fill that saw the flag set reads before the overwrite.
  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      slot_line <= '0;
      slot_complete <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (buffer_clear) begin
          slot_complete[s] <= 1'b0;
        end else if (fifo_pop && (head_slot == 3'(s))) begin
          slot_complete[s] <= 1'b0;
        end else if (word_taken && word_last && word_intact && (word_slot == 3'(s))) begin
          slot_complete[s] <= 1'b1;
        end

        if (fifo_pop && !buffer_clear && (head_slot == 3'(s))) begin
          slot_line[s] <= head_line;
        end
      end
    end
  end

  // report dropped pairs in the core clock
  logic overflow_synced;
  logic overflow_last;

  cdc_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (writer_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      overflow_last <= 1'b0;
    end else begin
      overflow_last <= overflow_synced;
    end
  end

  assign fifo_overflow = overflow_synced ^ overflow_last;

endmodule

// Video word FIFO across clocks

module vid_fifo #(
  parameter int WIDTH = 70,
  parameter int DEPTH_BITS = 4
) (
  // pixel clock side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  output logic             full,

  // core clock side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_word,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] write_binary;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] write_binary_next;
  logic [DEPTH_BITS:0] read_gray_synced;
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_binary_next;
  logic [DEPTH-1:0]    read_select;
  logic [DEPTH_BITS:0] write_gray_synced;
  logic                write_enable;

  // detect full against the synchronized read pointer
  assign full = write_gray == {~read_gray_synced[DEPTH_BITS:DEPTH_BITS-1], read_gray_synced[DEPTH_BITS-2:0]};
  assign write_enable = push && !full;
  assign write_binary_next = write_binary + 1'b1;

  // write the word and advance the write pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (write_enable) begin
      storage[write_binary[DEPTH_BITS-1:0]] <= push_word;
    end
  end

  // synchronize the pointers
  cdc_sync #(.WIDTH(DEPTH_BITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  cdc_sync #(.WIDTH(DEPTH_BITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // detect empty against the synchronized write pointer
  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 1'b1;

  // advance the read pointer
  // A one-hot copy of the pointer selects the head word, so that each select line drives one
  // word instead of every bit of a binary read mux.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (pop && !empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // read the head word
  always_comb begin
    pop_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_word = pop_word | (storage[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule

module elastic_buffer #(
  parameter int EB_DEPTH = 16,
  parameter int WORD_BITS = 27
) (
  // write side on the lane clock
  input  logic                 write_clk,
  input  logic                 write_reset_n,
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic                 write_burst,

  // read side on the RX region clock
  input  logic                 read_clk,
  input  logic                 read_reset_n,
  output logic                 read_valid,
  output logic [WORD_BITS-1:0] read_word,
  input  logic                 read_take,
  output logic                 read_flushing,

  // lane events on the ungated core clock
  input  logic                 core_clk,
  output logic                 lane_burst,
  output logic                 lane_reset_seen
);

  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int ADDRESS_BITS = $clog2(EB_DEPTH);
  localparam logic [POINTER_BITS-1:0] OFFSET = POINTER_BITS'(2 ** (POINTER_BITS - 1) - EB_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_COUNT = POINTER_BITS'(2 * EB_DEPTH - 1);
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(EB_DEPTH - 1);

  // pointers step through the middle 2 x EB_DEPTH codes of the reflected Gray
  // code, whose last and first codes differ in one bit at any depth
  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] count);
    logic [POINTER_BITS-1:0] shifted;
    shifted = count + OFFSET;
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] shifted;
    shifted[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      shifted[i] = shifted[i+1] ^ code[i];
    end
    return shifted - OFFSET;
  endfunction

  function automatic logic [POINTER_BITS-1:0] next_count(input logic [POINTER_BITS-1:0] count);
    return (count == LAST_COUNT) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] next_address(input logic [ADDRESS_BITS-1:0] address);
    return (address == LAST_ADDRESS) ? '0 : address + 1'b1;
  endfunction

  logic [WORD_BITS-1:0] storage [EB_DEPTH];

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_gray;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_stop;
  logic                    write_wait;
  logic                    write_seen;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_count_synced;
  logic [POINTER_BITS:0]   write_fill;
  logic                    read_reset_n_synced;
  logic                    read_stop_synced;
  logic                    read_flush_seen;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_gray;
  logic [EB_DEPTH-1:0]     read_select;
  logic [WORD_BITS-1:0]    head_next;
  logic                    read_stop;
  logic                    read_seen;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    write_reset_n_synced;
  logic                    write_stop_synced;
  logic                    write_flush_seen;
  logic                    read_load;

  // read side state into the lane clock
  for (genvar i = 0; i < POINTER_BITS; i++) begin : read_pointer_sync
    sync_cell sync (
      .clk(write_clk),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  sync_cell read_reset_sync (
    .clk(write_clk),
    .d(read_reset_n),
    .q(read_reset_n_synced)
  );

  sync_cell read_stop_sync (
    .clk(write_clk),
    .d(read_stop),
    .q(read_stop_synced)
  );

  assign read_flush_seen = !read_reset_n_synced || read_stop_synced;

  // fill as seen from the write side
  assign read_count_synced = from_gray(read_gray_synced);
  assign write_fill = (write_count >= read_count_synced)
                    ? {1'b0, write_count} - {1'b0, read_count_synced}
                    : {1'b0, write_count} + (POINTER_BITS + 1)'(2 * EB_DEPTH) - {1'b0, read_count_synced};

  assign write_enable = write_valid
                     && !write_stop
                     && !write_wait
                     && !read_flush_seen
                     && write_fill < (POINTER_BITS + 1)'(EB_DEPTH);

  // write side flush, answering the read side
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_stop <= 1'b1;
      write_wait <= 1'b0;
      write_seen <= read_flush_seen;
    end else if (write_stop) begin
      if (read_flush_seen) begin
        write_seen <= 1'b1;
      end
      if (write_seen) begin
        write_stop <= 1'b0;
        write_wait <= 1'b1;
      end
    end else if (write_wait) begin
      if (!read_flush_seen) begin
        write_wait <= 1'b0;
      end
    end else if (read_flush_seen) begin
      write_stop <= 1'b1;
      write_seen <= 1'b1;
    end
  end

  // the pointer is zeroed only while the read side ignores it, because a
  // reset must never show the other clock a multi-bit step
  always_ff @(posedge write_clk) begin
    if (read_flush_seen) begin
      write_count <= '0;
      write_gray <= to_gray('0);
      write_address <= '0;
    end else if (write_enable) begin
      write_count <= next_count(write_count);
      write_gray <= to_gray(next_count(write_count));
      write_address <= next_address(write_address);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_address] <= write_word;
    end
  end

  // write side state into the core clock
  for (genvar i = 0; i < POINTER_BITS; i++) begin : write_pointer_sync
    sync_cell sync (
      .clk(read_clk),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

  sync_cell write_reset_sync (
    .clk(core_clk),
    .d(write_reset_n),
    .q(write_reset_n_synced)
  );

  sync_cell write_stop_sync (
    .clk(core_clk),
    .d(write_stop),
    .q(write_stop_synced)
  );

  sync_cell burst_sync (
    .clk(core_clk),
    .d(write_burst),
    .q(lane_burst)
  );

  assign write_flush_seen = !write_reset_n_synced || write_stop_synced;
  assign lane_reset_seen = !write_reset_n_synced;

  // read side flush, leading the handshake
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_stop <= 1'b1;
      read_seen <= read_seen | write_flush_seen;
    end else if (read_stop) begin
      if (write_flush_seen) begin
        read_seen <= 1'b1;
      end else if (read_seen) begin
        read_stop <= 1'b0;
        read_seen <= 1'b0;
      end
    end else if (write_flush_seen) begin
      read_stop <= 1'b1;
      read_seen <= 1'b1;
    end
  end

  assign read_flushing = read_stop;

  // head word, loaded ahead of the take
  assign read_load = !read_stop
                  && !write_flush_seen
                  && write_gray_synced != read_gray
                  && (!read_valid || read_take);

  always_ff @(posedge read_clk) begin
    if (write_flush_seen) begin
      read_count <= '0;
      read_gray <= to_gray('0);
      read_select <= EB_DEPTH'(1);
    end else if (read_load) begin
      read_count <= next_count(read_count);
      read_gray <= to_gray(next_count(read_count));
      read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
    end
  end

  // the read select is one-hot to keep an address decoder off the 1 GHz path
  always_comb begin
    head_next = '0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      head_next = head_next | (storage[i] & {WORD_BITS{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_n || read_stop || write_flush_seen) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_take) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_word <= head_next;
    end
  end

endmodule

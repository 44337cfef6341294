// Lane FIFO that carries the samples from the lane clock to the core clock through Gray pointers.
module trk_lane_fifo
  import trk_pkg::*;
(
  // LANE SIDE
  input  logic        lane_clk,
  input  logic        lane_rst_n,          // raw lane reset
  input  logic [15:0] lane_data,
  input  logic        lane_epoch,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        take,                // remove the head word at this edge
  output logic        up,                  // both sides out of reset, register output
  output logic [16:0] head_word,           // {epoch, sample} at the read pointer
  output logic        next_head_epoch,     // epoch flag of the head after this take
  output logic [5:0]  next_level           // words held after this take
);

  localparam int INDEX_BITS = FIFO_PTR_BITS - 1;

  function automatic logic [FIFO_PTR_BITS-1:0] to_gray(input logic [FIFO_PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [FIFO_PTR_BITS-1:0] to_binary(input logic [FIFO_PTR_BITS-1:0] gray);
    logic [FIFO_PTR_BITS-1:0] binary;
    binary[FIFO_PTR_BITS-1] = gray[FIFO_PTR_BITS-1];
    for (int bit_index = FIFO_PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // LANE RESET
  logic write_rst_n;
  logic read_lane_rst_n;

  trk_reset_sync u_write_reset (
    .clk       (lane_clk),
    .raw_rst_n (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (write_rst_n)
  );

  trk_reset_sync u_read_reset (
    .clk       (core_clk),
    .raw_rst_n (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (read_lane_rst_n)
  );

  // WRITE SIDE
  logic [FIFO_PTR_BITS-1:0] read_gray_q;         // read side, declared here for the crossing
  logic [16:0]              storage_q [FIFO_DEPTH];
  logic [FIFO_PTR_BITS-1:0] write_binary_q;
  logic [FIFO_PTR_BITS-1:0] write_gray_q;
  logic [FIFO_PTR_BITS-1:0] write_binary_next;
  logic [FIFO_PTR_BITS-1:0] read_gray_lane;
  logic                     write_up_q;
  logic                     full;
  logic                     write;

  assign write_binary_next = write_binary_q + 1'b1;
  assign full = write_gray_q == {~read_gray_lane[FIFO_PTR_BITS-1 -: 2], read_gray_lane[FIFO_PTR_BITS-3:0]};
  // Writing starts one lane cycle after the reset, when the core side has
  // seen write_up_q, so that the first word is not taken for an old one.
  assign write = write_up_q && !full;

  always_ff @(posedge lane_clk) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
      write_up_q <= 1'b0;
    end else begin
      write_up_q <= 1'b1;
      if (write) begin
        write_binary_q <= write_binary_next;
        write_gray_q <= to_gray(write_binary_next);
      end
    end
  end

  // The pin goes straight into the storage, so a word that arrives while the
  // FIFO is full is lost and the deskew controller sees a level of 32.
  always_ff @(posedge lane_clk) begin
    if (write) begin
      storage_q[write_binary_q[INDEX_BITS-1:0]] <= {lane_epoch, lane_data};
    end
  end

  trk_sync #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_read_sync (
    .clk   (lane_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_lane)
  );

  // POINTER CROSSING
  // The write pointer synchronizer is not reset, because the read side
  // follows it while held down and must never see a stale zero.
  logic [FIFO_PTR_BITS-1:0] write_gray_core;
  logic [FIFO_PTR_BITS-1:0] write_binary_core;
  logic                     write_up_core;

  trk_sync #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  trk_sync u_up_sync (
    .clk   (core_clk),
    .rst_n (read_lane_rst_n),
    .d     (write_up_q),
    .q     (write_up_core)
  );

  assign write_binary_core = to_binary(write_gray_core);

  // READ SIDE
  // While either side is in reset the read pointer steps towards the write
  // pointer one word a cycle, so the Gray read pointer never changes in more
  // than one bit. The lane reset alone clears it, as it clears the write
  // side, but only once up has fallen, so that the status registers never
  // describe a head that has already moved.
  logic [FIFO_PTR_BITS-1:0] read_binary_q;
  logic [FIFO_PTR_BITS-1:0] read_binary_next;
  logic                     read_up_q;
  logic                     hold_down;
  logic                     caught_up;

  assign hold_down = !core_rst_n || !read_lane_rst_n || !write_up_core;
  assign caught_up = read_binary_q == write_binary_core;

  always_comb begin
    if (read_up_q) begin
      read_binary_next = read_binary_q + FIFO_PTR_BITS'(take);
    end else begin
      read_binary_next = read_binary_q + FIFO_PTR_BITS'(!caught_up);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_lane_rst_n && !read_up_q) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
      read_up_q <= 1'b0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= to_gray(read_binary_next);
      read_up_q <= !hold_down && (read_up_q || caught_up);
    end
  end

  // HEAD AND LEVEL
  logic [FIFO_PTR_BITS-1:0] level_next;

  assign level_next = write_binary_core - read_binary_next;
  assign up = read_up_q;
  assign head_word = storage_q[read_binary_q[INDEX_BITS-1:0]];
  assign next_head_epoch = storage_q[read_binary_next[INDEX_BITS-1:0]][16];
  assign next_level = level_next;

endmodule

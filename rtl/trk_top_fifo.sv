// Small first-in first-out buffer of registers.
module trk_top_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [INDEX_BITS-1:0]       write_index_q;
  logic [INDEX_BITS-1:0]       read_index_q;
  logic [DEPTH-1:0]            occupied_q;     // bit i: more than i entries held

  function automatic logic [INDEX_BITS-1:0] next_index(logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // The fill level is a thermometer code, so that empty is a register
  // output for the arbiters behind it.
  assign empty = ~occupied_q[0];
  assign head  = entry_q[read_index_q];

  // POINTERS
  // A push into a full buffer is a fault of the sender and is not taken.
  logic push_taken;
  logic pop_taken;

  assign push_taken = push & ~occupied_q[DEPTH-1];
  assign pop_taken  = pop & occupied_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      occupied_q    <= '0;
    end else begin
      if (push_taken) write_index_q <= next_index(write_index_q);
      if (pop_taken) read_index_q <= next_index(read_index_q);
      if (push_taken && !pop_taken) begin
        occupied_q <= DEPTH'({occupied_q, 1'b1});
      end else if (pop_taken && !push_taken) begin
        occupied_q <= occupied_q >> 1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_taken) entry_q[write_index_q] <= push_data;
  end

endmodule

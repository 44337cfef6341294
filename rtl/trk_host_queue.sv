// Measurement queue: two-word records from the loop engine into a 128-word register file.
module trk_host_queue import trk_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  // RECORDS
  input  logic        record_valid,
  input  logic [63:0] record_a,
  input  logic [63:0] record_b,
  output logic        record_lost,       // pulse per dropped record

  // WORDS OUT
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready          // registered in the skid buffer behind
);

  localparam int DEPTH = 128;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = POINTER_BITS + 1;

  logic [63:0]             record_b_q;
  logic                    word_b_pending_q;
  logic                    record_lost_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [LEVEL_BITS-1:0]   level_q;          // words stored or reserved
  logic [LEVEL_BITS-1:0]   readable_q;       // words written and not yet read
  logic                    read_valid_q;

  logic        accept;
  logic        write_enable;
  logic [63:0] write_data;
  logic        advance;
  logic        read_enable;

  // RECORD INTAKE
  // A record is taken only if two words are free. Word A is written in the
  // cycle of record_valid and word B in the next one, so a record that comes
  // in that next cycle finds the write port busy and is dropped.
  assign accept = record_valid && !word_b_pending_q && (level_q <= LEVEL_BITS'(DEPTH - 2));

  // Word B is taken in every cycle in which none is waiting, so that
  // record_valid drives no data enable.
  always_ff @(posedge clk) begin
    if (!word_b_pending_q) begin
      record_b_q <= record_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_b_pending_q <= 1'b0;
      record_lost_q <= 1'b0;
    end else begin
      word_b_pending_q <= accept;
      record_lost_q <= record_valid && !accept;
    end
  end

  // MEMORY WRITE
  assign write_enable = accept || word_b_pending_q;
  assign write_data = word_b_pending_q ? record_b_q : record_a;

  // MEMORY READ
  // The read data stay on the macro output until the next read, so they act
  // as the stage in front of the skid buffer.
  assign advance = !read_valid_q || out_ready;
  assign read_enable = advance && (readable_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      level_q <= '0;
      readable_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_enable) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      case ({accept, read_enable})
        2'b10: level_q <= level_q + LEVEL_BITS'(2);
        2'b11: level_q <= level_q + LEVEL_BITS'(1);
        2'b01: level_q <= level_q - LEVEL_BITS'(1);
        default: ;
      endcase
      case ({write_enable, read_enable})
        2'b10: readable_q <= readable_q + LEVEL_BITS'(1);
        2'b01: readable_q <= readable_q - LEVEL_BITS'(1);
        default: ;
      endcase
      if (advance) begin
        read_valid_q <= read_enable;
      end
    end
  end

  trk_mem_rf128 u_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer_q),
    .read_data     (out_data),
    .write_enable  (write_enable),
    .write_address (write_pointer_q),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  assign out_valid = read_valid_q;
  assign record_lost = record_lost_q;

endmodule

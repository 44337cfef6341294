// Core-side registers: configuration, status, event counters and code memory access.
module trk_host_registers import trk_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  // BRIDGE
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [13:0]      access_address,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,

  // CONFIGURATION
  output logic             loop_open,
  output logic [15:0]      fallback_threshold,
  output logic [7:0]       gamma,
  output logic [7:0]       kappa,
  output logic [31:0]      pll_gps,
  output logic [31:0]      pll_gal,
  output logic [31:0]      dll_gps,
  output logic [31:0]      dll_gal,

  // STATUS EVENTS
  input  logic [3:0]       lanes_joined,
  input  logic [3:0]       lanes_up,
  input  logic             alignment_open,
  input  logic             command_error,
  input  logic [3:0]       error_epoch,
  input  logic [3:0]       error_overflow,
  input  logic [3:0]       error_dropped,
  input  logic [3:0]       error_overrun,
  input  logic             discarded,
  input  logic             record_lost,
  input  logic [3:0]       epoch_write,
  input  logic [3:0]       block_done,
  input  logic [3:0][9:0]  block_cycles,

  // CODE MEMORY ACCESS
  output logic             code_access_valid,
  output logic             code_access_write,
  output logic [1:0]       code_access_memory,
  output logic [7:0]       code_access_address,
  output logic [255:0]     code_access_data,
  input  logic             code_access_done,
  input  logic [255:0]     code_access_read_data
);

  // REGISTER MAP (byte addresses)
  localparam logic [15:0] CTRL_ADDRESS = 16'h0100;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0104;
  localparam logic [15:0] LANE_ERROR_ADDRESS = 16'h0108;
  localparam logic [15:0] FALLBACK_ADDRESS = 16'h010C;
  localparam logic [15:0] WEIGHTS_ADDRESS = 16'h0110;
  localparam logic [15:0] PLL_GPS_ADDRESS = 16'h0114;
  localparam logic [15:0] PLL_GAL_ADDRESS = 16'h0118;
  localparam logic [15:0] DLL_GPS_ADDRESS = 16'h011C;
  localparam logic [15:0] DLL_GAL_ADDRESS = 16'h0120;
  localparam logic [15:0] LOST_RECORDS_ADDRESS = 16'h0124;
  localparam logic [15:0] DISCARDED_DUMPS_ADDRESS = 16'h0128;
  localparam logic [15:0] BLOCK_CYCLES_ADDRESS = 16'h012C;
  localparam logic [15:0] BLOCK_COUNT_ADDRESS = 16'h0130;
  localparam logic [15:0] CYCLE_COUNT_ADDRESS = 16'h0134;
  localparam logic [15:0] EPOCH_TIME_ADDRESS = 16'h0140;     // four words
  localparam logic [15:0] CODE_SELECT_ADDRESS = 16'h0200;
  localparam logic [15:0] CODE_COMMAND_ADDRESS = 16'h0204;
  localparam logic [15:0] CODE_DATA_ADDRESS = 16'h0220;      // eight words

  localparam logic [15:0] FALLBACK_RESET = 16'h4000;
  localparam logic [15:0] WEIGHTS_RESET = 16'h8080;
  localparam logic [1:0]  NO_MEMORY = 2'd3;

  // REGISTERS
  logic             loop_open_q;
  logic             command_error_q;
  logic [15:0]      lane_error_q;
  logic [15:0]      fallback_q;
  logic [15:0]      weights_q;
  logic [31:0]      pll_gps_q;
  logic [31:0]      pll_gal_q;
  logic [31:0]      dll_gps_q;
  logic [31:0]      dll_gal_q;
  logic [31:0]      lost_records_q;
  logic [31:0]      discarded_dumps_q;
  logic [1:0][9:0]  block_pair_q;          // longest runs of partitions 0 and 1, and of 2 and 3
  logic [9:0]       block_cycles_max_q;
  logic [31:0]      block_count_q;
  logic [31:0]      cycle_count_q;
  logic [3:0][31:0] epoch_time_q;
  logic [1:0]       code_memory_q;
  logic [7:0]       code_address_q;
  logic [7:0][31:0] code_data_q;
  logic             code_access_valid_q;
  logic             code_access_write_q;
  logic             access_done_q;
  logic [31:0]      read_data_q;

  logic             write_access;
  logic             status_write;
  logic             lane_error_write;
  logic             lost_records_write;
  logic             discarded_dumps_write;
  logic             block_cycles_write;
  logic             command_write;
  logic             epoch_time_selected;
  logic             code_data_selected;
  logic             command_start;
  logic [31:0]      read_value;
  logic [1:0][9:0]  block_pair;
  logic [9:0]       block_max;
  (* keep *) logic [9:0] block_cycles_longest;
  (* keep *) logic       block_first_longer;
  (* keep *) logic       block_second_longer;
  logic             block_cycles_clear;
  logic             lost_records_floor;
  logic             discarded_dumps_floor;
  logic [31:0]      lost_records_remaining;
  logic [31:0]      discarded_dumps_remaining;

  assign write_access = access_valid && access_write;
  assign status_write = write_access && (access_address == STATUS_ADDRESS[15:2]);
  assign lane_error_write = write_access && (access_address == LANE_ERROR_ADDRESS[15:2]);
  assign lost_records_write = write_access && (access_address == LOST_RECORDS_ADDRESS[15:2]);
  assign discarded_dumps_write = write_access && (access_address == DISCARDED_DUMPS_ADDRESS[15:2]);
  assign block_cycles_write = write_access && (access_address == BLOCK_CYCLES_ADDRESS[15:2]);
  assign command_write = write_access && (access_address == CODE_COMMAND_ADDRESS[15:2]);
  assign epoch_time_selected = (access_address[13:2] == EPOCH_TIME_ADDRESS[15:4]);
  assign code_data_selected = (access_address[13:3] == CODE_DATA_ADDRESS[15:5]);

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_open_q <= 1'b0;
      fallback_q <= FALLBACK_RESET;
      weights_q <= WEIGHTS_RESET;
      pll_gps_q <= '0;
      pll_gal_q <= '0;
      dll_gps_q <= '0;
      dll_gal_q <= '0;
    end else begin
      if (write_access && access_address == CTRL_ADDRESS[15:2]) begin
        loop_open_q <= access_write_data[0];
      end
      if (write_access && access_address == FALLBACK_ADDRESS[15:2]) begin
        fallback_q <= access_write_data[15:0];
      end
      if (write_access && access_address == WEIGHTS_ADDRESS[15:2]) begin
        weights_q <= access_write_data[15:0];
      end
      if (write_access && access_address == PLL_GPS_ADDRESS[15:2]) begin
        pll_gps_q <= access_write_data;
      end
      if (write_access && access_address == PLL_GAL_ADDRESS[15:2]) begin
        pll_gal_q <= access_write_data;
      end
      if (write_access && access_address == DLL_GPS_ADDRESS[15:2]) begin
        dll_gps_q <= access_write_data;
      end
      if (write_access && access_address == DLL_GAL_ADDRESS[15:2]) begin
        dll_gal_q <= access_write_data;
      end
    end
  end

  // STICKY ERRORS
  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_error_q <= 1'b0;
      lane_error_q <= '0;
    end else begin
      command_error_q <= (command_error_q && !(status_write && access_write_data[9])) || command_error;
      lane_error_q <= (lane_error_q & ~(lane_error_write ? access_write_data[15:0] : 16'd0))
                      | {error_overrun, error_dropped, error_overflow, error_epoch};
    end
  end

  // LONGEST BLOCK
  always_comb begin
    logic [3:0][9:0] finished;
    for (int partition = 0; partition < LANES; partition++) begin
      finished[partition] = block_done[partition] ? block_cycles[partition] : 10'd0;
    end
    block_pair[0] = (finished[0] > finished[1]) ? finished[0] : finished[1];
    block_pair[1] = (finished[2] > finished[3]) ? finished[2] : finished[3];
  end

  assign block_max = (block_pair_q[0] > block_pair_q[1]) ? block_pair_q[0] : block_pair_q[1];
  // The longest of the pair and the kept value takes three compares side by
  // side, so that a path from block_pair_q passes one compare only. The two
  // compares against the kept value are kept as nets, because synthesis would
  // otherwise fold them into one compare behind block_max. The result is kept
  // too, or synthesis would give block_cycles_max_q an enable and change its
  // kind from the released netlist.
  assign block_first_longer = block_pair_q[0] > block_cycles_max_q;
  assign block_second_longer = block_pair_q[1] > block_cycles_max_q;
  assign block_cycles_longest = (block_pair_q[0] > block_pair_q[1])
                                ? (block_first_longer ? block_pair_q[0] : block_cycles_max_q)
                                : (block_second_longer ? block_pair_q[1] : block_cycles_max_q);

  // A write clears the longest run unless it holds more than the value
  // written. A longer run was recorded after software read the register and is
  // kept for the next read. The clear is selected last, so that its compare
  // runs beside the others.
  assign block_cycles_clear = block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pair_q <= '0;
      block_cycles_max_q <= '0;
    end else begin
      block_pair_q <= block_pair;
      block_cycles_max_q <= block_cycles_clear ? block_max : block_cycles_longest;
    end
  end

  // COUNTERS
  // A write subtracts its value, down to zero, so that writing back the value
  // read removes only the events read. An event in the cycle of the write is
  // counted after the subtraction. The floor comes from its own compare, and
  // the event is added to q - V in one carry-save step (1 + event is
  // {event, !event}), so that the write branch is one adder deep. The write
  // is selected last.
  assign lost_records_floor = (lost_records_q < access_write_data);
  assign discarded_dumps_floor = (discarded_dumps_q < access_write_data);
  assign lost_records_remaining = lost_records_floor ? 32'(record_lost)
                                  : lost_records_q + ~access_write_data + {30'd0, record_lost, !record_lost};
  assign discarded_dumps_remaining = discarded_dumps_floor ? 32'(discarded)
                                     : discarded_dumps_q + ~access_write_data + {30'd0, discarded, !discarded};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_records_q <= '0;
      discarded_dumps_q <= '0;
      block_count_q <= '0;
      cycle_count_q <= '0;
    end else begin
      if (lost_records_write) begin
        lost_records_q <= lost_records_remaining;
      end else if (record_lost) begin
        lost_records_q <= lost_records_q + 32'd1;
      end
      if (discarded_dumps_write) begin
        discarded_dumps_q <= discarded_dumps_remaining;
      end else if (discarded) begin
        discarded_dumps_q <= discarded_dumps_q + 32'd1;
      end
      if (block_done[0]) begin
        block_count_q <= block_count_q + 32'd1;
      end
      cycle_count_q <= cycle_count_q + 32'd1;
    end
  end

  // EPOCH TIMES
  // The epoch_write pulses of all lanes come through equal delays, so joined
  // lanes take the same count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_time_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (epoch_write[lane]) begin
          epoch_time_q[lane] <= cycle_count_q;
        end
      end
    end
  end

  // CODE MEMORY ACCESS
  // A command for memory 3, which does not exist, or with neither bit set
  // completes at once without an access. Bit 0 wins if both are set.
  assign command_start = command_write && (access_write_data[1:0] != 2'd0) && (code_memory_q != NO_MEMORY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_memory_q <= '0;
      code_address_q <= '0;
      code_data_q <= '0;
      code_access_valid_q <= 1'b0;
      code_access_write_q <= 1'b0;
    end else begin
      if (write_access && access_address == CODE_SELECT_ADDRESS[15:2]) begin
        code_memory_q <= access_write_data[1:0];
        code_address_q <= access_write_data[15:8];
      end
      if (write_access && code_data_selected) begin
        code_data_q[access_address[2:0]] <= access_write_data;
      end
      if (command_start) begin
        code_access_valid_q <= 1'b1;
        code_access_write_q <= access_write_data[0];
      end else if (code_access_done) begin
        code_access_valid_q <= 1'b0;
      end
      if (code_access_valid_q && code_access_done && !code_access_write_q) begin
        code_data_q <= code_access_read_data;
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (access_address)
      CTRL_ADDRESS[15:2]: read_value = {31'd0, loop_open_q};
      STATUS_ADDRESS[15:2]: read_value = {22'd0, command_error_q, alignment_open, lanes_up, lanes_joined};
      LANE_ERROR_ADDRESS[15:2]: read_value = {16'd0, lane_error_q};
      FALLBACK_ADDRESS[15:2]: read_value = {16'd0, fallback_q};
      WEIGHTS_ADDRESS[15:2]: read_value = {16'd0, weights_q};
      PLL_GPS_ADDRESS[15:2]: read_value = pll_gps_q;
      PLL_GAL_ADDRESS[15:2]: read_value = pll_gal_q;
      DLL_GPS_ADDRESS[15:2]: read_value = dll_gps_q;
      DLL_GAL_ADDRESS[15:2]: read_value = dll_gal_q;
      LOST_RECORDS_ADDRESS[15:2]: read_value = lost_records_q;
      DISCARDED_DUMPS_ADDRESS[15:2]: read_value = discarded_dumps_q;
      BLOCK_CYCLES_ADDRESS[15:2]: read_value = {22'd0, block_cycles_max_q};
      BLOCK_COUNT_ADDRESS[15:2]: read_value = block_count_q;
      CYCLE_COUNT_ADDRESS[15:2]: read_value = cycle_count_q;
      CODE_SELECT_ADDRESS[15:2]: read_value = {16'd0, code_address_q, 6'd0, code_memory_q};
      default: begin
        if (epoch_time_selected) begin
          read_value = epoch_time_q[access_address[1:0]];
        end
        if (code_data_selected) begin
          read_value = code_data_q[access_address[2:0]];
        end
      end
    endcase
  end

  // ACCESS COMPLETION
  // A code command completes when the code fetch reports its access done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done_q <= 1'b0;
    end else begin
      access_done_q <= (access_valid && !command_start) || (code_access_valid_q && code_access_done);
    end
  end

  // The read data have no reset. An acknowledge raised just before a core
  // reset still reaches hclk, which then takes these data.
  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      read_data_q <= read_value;
    end
  end

  assign access_done = access_done_q;
  assign access_read_data = read_data_q;

  assign loop_open = loop_open_q;
  assign fallback_threshold = fallback_q;
  assign gamma = weights_q[7:0];
  assign kappa = weights_q[15:8];
  assign pll_gps = pll_gps_q;
  assign pll_gal = pll_gal_q;
  assign dll_gps = dll_gps_q;
  assign dll_gal = dll_gal_q;

  assign code_access_valid = code_access_valid_q;
  assign code_access_write = code_access_write_q;
  assign code_access_memory = code_memory_q;
  assign code_access_address = code_address_q;
  assign code_access_data = code_data_q;

endmodule

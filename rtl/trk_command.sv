// Command unit: parses processor link commands and starts and stops channels.
module trk_command
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // COMMAND WORDS
  input  logic                    cmd_word_valid,
  input  logic [63:0]             cmd_word,
  output logic                    cmd_word_ready,

  // LOOP ENGINE
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic [1:0]              cmd_kind,
  output logic [CHANNEL_BITS-1:0] cmd_channel,
  output logic                    cmd_system,
  output logic                    cmd_run,
  output logic [31:0]             cmd_carrier_freq,
  output logic [31:0]             cmd_code_freq,
  output logic [4:0]              cmd_secondary,

  // START WINDOW from the code fetch
  output logic                    window_valid,
  input  logic                    window_ready,
  output logic                    window_system,
  output logic [5:0]              window_prn,
  output logic [7:0]              window_block,
  input  logic                    window_done,
  input  logic [63:0]             window_data,

  // CONTEXT WRITES to the partition ports
  output logic                    write_valid,
  output logic [LANE_BITS-1:0]    write_lane,
  output logic                    write_last,
  output logic [1:0]              write_kind,
  output logic [LOCAL_BITS-1:0]   write_channel,
  output logic [2:0]              write_word,
  output logic                    write_run,
  output logic [63:0]             write_data,
  input  logic [LANES-1:0]        write_ready,

  output logic                    command_error       // pulse
);

  localparam logic [3:0] CONTROL_WRITE = 4'd8;  // write index after words 0 to 7

  // A channel number of 8 bits takes its top bit from bit 24 of the first
  // word, below the fields of every command.
  localparam int WORD_LSB = (NUMBER_BITS > 7) ? 24 : 25;

  typedef enum logic [2:0] {
    PARSE_OPCODE    = 3'd0,
    PARSE_LOOKUP    = 3'd1,                     // one-word command, flags being read
    PARSE_DECODE    = 3'd2,
    PARSE_FREQUENCY = 3'd3,
    PARSE_PHASE     = 3'd4,
    PARSE_BUSY      = 3'd5
  } parse_state_t;

  // CHANNEL FLAGS, by partition and local channel
  logic [LANES-1:0][LANE_CHANNELS-1:0] enable_q;
  logic [LANES-1:0][LANE_CHANNELS-1:0] run_q;
  logic [LANES-1:0][LANE_CHANNELS-1:0] galileo_q;

  // COMMAND FIELDS
  parse_state_t       parse_state_q;
  logic [3:0]         opcode_q;
  logic [59:WORD_LSB] word_q;                   // fields of the first word
  logic [63:0]        frequency_q;              // code frequency [63:32], carrier frequency [31:0]
  logic [63:0]        phase_q;                  // code phase [63:32], carrier phase [31:0]
  logic [63:0]        window_q;

  logic [NUMBER_BITS-1:0] channel;              // {partition, local channel}
  logic                   channel_valid;
  logic [4:0]             secondary;
  logic                   start_system;
  logic [5:0]             start_prn;
  logic [7:0]             start_spacing;
  logic                   start_boc;
  logic [11:0]            start_chip;

  if (NUMBER_BITS > 7) begin : g_wide_channel
    assign channel = {word_q[24], word_q[59:53]};
  end else begin : g_channel
    assign channel = word_q[59:53];
  end

  assign channel_valid = 32'(channel[LOCAL_BITS-1:0]) < LANE_CHANNELS;
  assign secondary     = word_q[52:48];
  assign start_system  = word_q[52];
  assign start_prn     = word_q[51:46];
  assign start_spacing = word_q[45:38];
  assign start_boc     = word_q[37];
  assign start_chip    = word_q[36:25];

  // PENDING WORK of the command in hand
  logic       loop_pending_q;
  logic       window_pending_q;                 // window asked for, not yet back
  logic       window_asked_q;
  logic       write_pending_q;
  logic [3:0] write_index_q;

  assign cmd_word_ready = (parse_state_q == PARSE_OPCODE) | (parse_state_q == PARSE_FREQUENCY) |
                          (parse_state_q == PARSE_PHASE);

  logic word_taken;
  assign word_taken = cmd_word_valid & cmd_word_ready;

  // FLAG LOOKUP
  // The flags of the channel in the first word are read into registers,
  // because a lookup among all channels takes most of a cycle. They are
  // valid two cycles after the word was taken, and a start reaches its third
  // word no earlier.
  logic run_lookup_q;
  logic enable_lookup_q;
  logic galileo_lookup_q;

  function automatic logic flag_of(logic [LANES-1:0][LANE_CHANNELS-1:0] flags, logic [LANE_BITS-1:0] lane,
                                   logic [LOCAL_BITS-1:0] index);
    logic value;
    value = 1'b0;
    for (int slot = 0; slot < LANE_CHANNELS; slot++) begin
      if (32'(index) == slot) value = flags[lane][slot];
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    run_lookup_q     <= flag_of(run_q, channel[NUMBER_BITS-1:LOCAL_BITS], channel[LOCAL_BITS-1:0]);
    enable_lookup_q  <= flag_of(enable_q, channel[NUMBER_BITS-1:LOCAL_BITS], channel[LOCAL_BITS-1:0]);
    galileo_lookup_q <= flag_of(galileo_q, channel[NUMBER_BITS-1:LOCAL_BITS], channel[LOCAL_BITS-1:0]);
  end

  // PARSER
  // Secondary commands to a stopped channel reach nothing that a start does
  // not overwrite and are dropped.
  logic start_taken;
  logic stop_taken;
  logic secondary_taken;
  logic error_next;
  logic secondary_legal;

  assign secondary_legal = channel_valid && galileo_lookup_q && secondary <= 5'd24;

  always_comb begin
    start_taken     = 1'b0;
    stop_taken      = 1'b0;
    secondary_taken = 1'b0;
    error_next      = 1'b0;
    case (parse_state_q)
      PARSE_DECODE: begin
        case (opcode_q)
          CMD_STOP: begin
            stop_taken = channel_valid;
            error_next = ~channel_valid;
          end
          CMD_SECONDARY: begin
            secondary_taken = secondary_legal && enable_lookup_q;
            error_next      = ~secondary_legal;
          end
          default: error_next = 1'b1;
        endcase
      end
      PARSE_PHASE: begin
        start_taken = word_taken & channel_valid;
        error_next  = word_taken & ~channel_valid;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state_q <= PARSE_OPCODE;
      command_error <= 1'b0;
    end else begin
      command_error <= error_next;
      case (parse_state_q)
        PARSE_OPCODE: begin
          if (word_taken) parse_state_q <= (cmd_word[63:60] == CMD_START) ? PARSE_FREQUENCY : PARSE_LOOKUP;
        end
        PARSE_LOOKUP: begin
          parse_state_q <= PARSE_DECODE;
        end
        PARSE_DECODE: begin
          parse_state_q <= (stop_taken || secondary_taken) ? PARSE_BUSY : PARSE_OPCODE;
        end
        PARSE_FREQUENCY: begin
          if (word_taken) parse_state_q <= PARSE_PHASE;
        end
        PARSE_PHASE: begin
          if (word_taken) parse_state_q <= start_taken ? PARSE_BUSY : PARSE_OPCODE;
        end
        PARSE_BUSY: begin
          if (!loop_pending_q && !window_pending_q && !write_pending_q) parse_state_q <= PARSE_OPCODE;
        end
        default: parse_state_q <= PARSE_OPCODE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      case (parse_state_q)
        PARSE_OPCODE: begin
          opcode_q <= cmd_word[63:60];
          word_q   <= cmd_word[59:WORD_LSB];
        end
        PARSE_FREQUENCY: frequency_q <= cmd_word;
        PARSE_PHASE:     phase_q <= cmd_word;
        default: ;
      endcase
    end
  end

  // COMMAND IN HAND
  logic [1:0]             kind_q;
  logic [NUMBER_BITS-1:0] channel_q;
  logic                   new_run_q;
  logic                   system_q;
  logic [4:0]             secondary_q;

  always_ff @(posedge clk) begin
    if (start_taken) begin
      kind_q    <= 2'd1;
      new_run_q <= ~run_lookup_q;
      system_q  <= start_system;
    end else if (stop_taken) begin
      kind_q    <= 2'd2;
      new_run_q <= run_lookup_q;
      system_q  <= galileo_lookup_q;
    end else if (secondary_taken) begin
      kind_q    <= 2'd3;
      new_run_q <= run_lookup_q;
      system_q  <= 1'b1;
    end
    if (start_taken || stop_taken || secondary_taken) begin
      channel_q   <= channel;
      secondary_q <= secondary;
    end
  end

  // FLAGS
  // The flags change one cycle after the command was taken, from the
  // command in hand. The parser is busy in that cycle, so no command reads
  // them before.
  logic flags_start_q;
  logic flags_stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_start_q <= 1'b0;
      flags_stop_q  <= 1'b0;
    end else begin
      flags_start_q <= start_taken;
      flags_stop_q  <= stop_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= '0;
      run_q     <= '0;
      galileo_q <= '0;
    end else if (flags_start_q) begin
      enable_q[write_lane][write_channel]  <= 1'b1;
      run_q[write_lane][write_channel]     <= new_run_q;
      galileo_q[write_lane][write_channel] <= system_q;
    end else if (flags_stop_q) begin
      enable_q[write_lane][write_channel] <= 1'b0;
    end
  end

  // LOOP ENGINE COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_pending_q <= 1'b0;
    end else if (start_taken || stop_taken || secondary_taken) begin
      loop_pending_q <= 1'b1;
    end else if (cmd_ready) begin
      loop_pending_q <= 1'b0;
    end
  end

  assign cmd_valid        = loop_pending_q;
  assign cmd_kind         = kind_q;
  assign cmd_channel      = CHANNEL_BITS'(channel_q);
  assign cmd_system       = system_q;
  assign cmd_run          = new_run_q;
  assign cmd_carrier_freq = frequency_q[31:0];
  assign cmd_code_freq    = frequency_q[63:32];
  assign cmd_secondary    = secondary_q;

  // WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending_q <= 1'b0;
      window_asked_q   <= 1'b0;
    end else if (start_taken) begin
      window_pending_q <= 1'b1;
      window_asked_q   <= 1'b0;
    end else begin
      if (window_valid && window_ready) window_asked_q <= 1'b1;
      if (window_done) window_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) window_q <= window_data;
  end

  assign window_valid  = window_pending_q & ~window_asked_q;
  assign window_system = start_system;
  assign window_prn    = start_prn;
  assign window_block  = start_chip[11:4];

  // CONTEXT WRITES
  // A start writes words 0 to 7 and then the control word, a stop only the
  // control word. The port takes the whole burst on consecutive cycles once
  // it has taken the first write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_index_q   <= '0;
    end else if (start_taken) begin
      write_pending_q <= 1'b1;
      write_index_q   <= '0;
    end else if (stop_taken) begin
      write_pending_q <= 1'b1;
      write_index_q   <= CONTROL_WRITE;
    end else if (write_valid && write_ready[write_lane]) begin
      write_pending_q <= ~write_last;
      write_index_q   <= write_index_q + 1'b1;
    end
  end

  logic [63:0] control_word;

  always_comb begin
    control_word = '0;
    control_word[CTL_CHIP_LSB +: 12]   = start_chip;
    control_word[CTL_SYSTEM]           = start_system;
    control_word[CTL_BOC]              = start_boc;
    control_word[CTL_PRN_LSB +: 6]     = start_prn;
    control_word[CTL_SPACING_LSB +: 8] = start_spacing;
  end

  assign write_valid   = write_pending_q & (kind_q != 2'd1 | ~window_pending_q);
  assign write_lane    = channel_q[NUMBER_BITS-1:LOCAL_BITS];
  assign write_last    = write_index_q == CONTROL_WRITE;
  assign write_kind    = write_last ? UPD_CONTROL : UPD_CONTEXT;
  assign write_channel = channel_q[LOCAL_BITS-1:0];
  assign write_word    = write_index_q[2:0];
  assign write_run     = new_run_q;

  always_comb begin
    case (write_index_q)
      4'd0:    write_data = phase_q;
      4'd1:    write_data = frequency_q;
      4'd2:    write_data = control_word;
      4'd7:    write_data = window_q;
      4'd8:    write_data = {63'b0, kind_q == 2'd1};
      default: write_data = '0;
    endcase
  end

endmodule

// Discriminators, loop filters, loop state, records and frequency updates, one dump or command every frame of five cycles.
module trk_loop_engine
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // DUMP ARBITER
  output logic                    arbitrate,
  output logic                    take,
  input  logic                    candidate_valid,
  input  logic [CHANNEL_BITS-1:0] candidate_channel,
  input  logic                    candidate_run,
  input  logic                    candidate_invalid,
  input  logic                    candidate_system,
  output logic [1:0]              vector_select,
  input  logic [47:0]             vector,

  // COMMANDS
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_kind,
  input  logic [CHANNEL_BITS-1:0] cmd_channel,
  input  logic                    cmd_system,
  input  logic                    cmd_run,
  input  logic [31:0]             cmd_carrier_freq,
  input  logic [31:0]             cmd_code_freq,
  input  logic [4:0]              cmd_secondary,

  // CONFIGURATION
  input  logic                    loop_open,
  input  logic [15:0]             fallback_threshold,
  input  logic [7:0]              gamma,
  input  logic [7:0]              kappa,
  input  logic [31:0]             pll_gps,
  input  logic [31:0]             pll_gal,
  input  logic [31:0]             dll_gps,
  input  logic [31:0]             dll_gal,

  // RESULTS
  output logic                    upd_valid,
  output logic [CHANNEL_BITS-1:0] upd_channel,
  output logic                    upd_run,
  output logic [63:0]             upd_data,
  output logic                    record_valid,
  output logic [63:0]             record_a,
  output logic [63:0]             record_b,
  output logic                    discarded
);

  // An entry (a dump or a command) owns one frame and then moves one stage a frame.
  // Every unit works at a fixed phase of the frame and a fixed stage of the entry:
  //
  //   phase   CORDIC input      memory            multiplier
  //   0       early      (0)    write B  (7)      -
  //   1       late       (0)    read A   (0)      code KI     (6)
  //   2       code error (3)    read B   (6)      code KP     (6)
  //   3       pilot      (0)    read A   (5)      carrier KI  (5)
  //   4       data       (0)    write A  (6)      carrier KP  (5)
  //
  // with the stage of the entry in brackets. The CORDIC takes 14 cycles, so its results
  // leave in the phase before the one they entered. An entry reads its state in cycle 1
  // and writes it back in cycle 34, so a channel may not start again within six frames.

  localparam int STAGES = 7;
  localparam int PILOT_STAGE = 3;                         // pilot filter, fallback and carrier error
  localparam int CARRIER_STAGE = 5;                       // second state read, carrier products
  localparam int STATE_STAGE = 6;                         // code products, write-back and record

  // FRAME PHASE
  logic [4:0] phase_q;                                    // one-hot

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 5'b00001;
    end else begin
      phase_q <= {phase_q[3:0], phase_q[4]};
    end
  end

  assign arbitrate = phase_q[4];

  // STAGES
  logic [STAGES-1:0]                   stage_valid_q;
  logic [STAGES-1:0]                   stage_command_q;
  logic [STAGES-1:0][CHANNEL_BITS-1:0] stage_channel_q;
  logic [STAGES-1:0]                   stage_run_q;
  logic [STAGES-1:0]                   stage_invalid_q;
  logic [STAGES-1:0]                   stage_system_q;

  logic command_busy_q;
  logic command_seen_q;
  logic command_hazard;
  logic command_hazard_q;
  logic dump_hazard;
  logic take_command;

  always_comb begin
    command_hazard = 1'b0;
    dump_hazard = 1'b0;
    for (int k = 0; k < STAGES - 1; k++) begin
      command_hazard |= stage_valid_q[k] && (stage_channel_q[k] == cmd_channel);
      dump_hazard |= stage_valid_q[k] && (stage_channel_q[k] == candidate_channel);
    end
  end

  // The stages move only at the end of a frame and a command holds still on its port, so
  // the command's hazard is taken from the cycle before, away from the port. A waiting
  // command goes ahead of the dumps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_seen_q <= 1'b0;
    end else begin
      command_seen_q <= cmd_valid;
    end
    command_hazard_q <= command_hazard;
  end

  assign take_command = arbitrate && cmd_valid && command_seen_q && !command_busy_q && !command_hazard_q;
  assign take = arbitrate && candidate_valid && !dump_hazard && !take_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else if (arbitrate) begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], take || take_command};
    end
  end

  always_ff @(posedge clk) begin
    if (arbitrate) begin
      for (int k = STAGES - 1; k > 0; k--) begin
        stage_command_q[k] <= stage_command_q[k-1];
        stage_channel_q[k] <= stage_channel_q[k-1];
        stage_run_q[k] <= stage_run_q[k-1];
        stage_invalid_q[k] <= stage_invalid_q[k-1];
        stage_system_q[k] <= stage_system_q[k-1];
      end
      stage_command_q[0] <= take_command;
      stage_channel_q[0] <= take_command ? cmd_channel : candidate_channel;
      stage_run_q[0] <= candidate_run;
      stage_invalid_q[0] <= candidate_invalid;
      stage_system_q[0] <= candidate_system;
    end
  end

  // The command stays on the port until cmd_ready, so its data is read there at write time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy_q <= 1'b0;
    end else if (take_command) begin
      command_busy_q <= 1'b1;
    end else if (cmd_ready) begin
      command_busy_q <= 1'b0;
    end
  end

  logic state_dump;
  logic state_command;
  logic command_start;
  logic command_stop;
  logic command_secondary;

  assign state_dump = stage_valid_q[STATE_STAGE] && !stage_command_q[STATE_STAGE];
  assign state_command = stage_valid_q[STATE_STAGE] && stage_command_q[STATE_STAGE];
  assign command_start = state_command && (cmd_kind == 2'd1);
  assign command_stop = state_command && (cmd_kind == 2'd2);
  assign command_secondary = state_command && (cmd_kind == 2'd3);

  // LOOP STATE MEMORY
  logic                  memory_enable;
  logic                  memory_write;
  logic [CHANNEL_BITS:0] memory_address;                  // {channel, word}
  logic [127:0]          memory_write_data;
  logic [127:0]          memory_read_data;
  logic [127:0]          state_a_write;
  logic [127:0]          state_b_write;
  logic                  write_a;
  logic                  write_b_q;
  logic                  write_b_start_q;

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = {stage_channel_q[STATE_STAGE], 1'b0};
    memory_write_data = state_a_write;
    case (1'b1)
      phase_q[0]: begin
        memory_enable = write_b_q;
        memory_write = 1'b1;
        memory_address = {record_a[63:56], 1'b1};
        memory_write_data = state_b_write;
      end
      phase_q[1]: begin
        memory_enable = stage_valid_q[0] && !stage_command_q[0];
        memory_address = {stage_channel_q[0], 1'b0};
      end
      phase_q[2]: begin
        memory_enable = state_dump;
        memory_address = {stage_channel_q[STATE_STAGE], 1'b1};
      end
      phase_q[3]: begin
        memory_enable = stage_valid_q[CARRIER_STAGE];
        memory_address = {stage_channel_q[CARRIER_STAGE], 1'b0};
      end
      default: begin
        memory_enable = write_a;
        memory_write = 1'b1;
      end
    endcase
  end

  if (STATE_MEMORIES == 1) begin : g_one_bank
    logic unused_bank_bit;

    assign unused_bank_bit = memory_address[CHANNEL_BITS];

    trk_mem_sp128 u_state (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address[7:0]),
      .write_data (memory_write_data),
      .read_data  (memory_read_data)
    );
  end else begin : g_two_banks
    logic              read_bank_q;
    logic [1:0][127:0] bank_read_data;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      trk_mem_sp128 u_state (
        .clk        (clk),
        .enable     (memory_enable && (memory_address[CHANNEL_BITS] == 1'(bank))),
        .write      (memory_write),
        .address    (memory_address[7:0]),
        .write_data (memory_write_data),
        .read_data  (bank_read_data[bank])
      );
    end

    always_ff @(posedge clk) begin
      if (memory_enable && !memory_write) begin
        read_bank_q <= memory_address[CHANNEL_BITS];
      end
    end

    assign memory_read_data = bank_read_data[read_bank_q];
  end

  // CORDIC INPUT
  logic        [4:0]  early_index_q;                      // secondary index read at the start
  logic               early_index_valid_q;
  logic signed [15:0] early_filtered_q;
  logic               pilot_wipe;
  logic signed [25:0] magnitude;
  logic signed [25:0] magnitude_d1;
  logic signed [25:0] magnitude_d2;
  logic        [15:0] angle;
  logic        [15:0] angle_d1;
  logic signed [26:0] code_sum;
  logic signed [26:0] code_difference;
  logic signed [26:0] code_difference_rounded;
  logic signed [23:0] code_x_q;
  logic signed [23:0] code_y_q;
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;

  // chip j of the secondary code at bit j, no wipe for indexes past 24
  function automatic logic [31:0] secondary_chips();
    logic [31:0] chips;
    chips = '0;
    for (int j = 0; j < 25; j++) begin
      chips[j] = CS25[24-j];
    end
    return chips;
  endfunction

  localparam logic [31:0] SECONDARY_CHIPS = secondary_chips();

  assign pilot_wipe = SECONDARY_CHIPS[early_index_q];

  // CODE PAIR
  // Early and late leave the CORDIC three and two cycles before the code error goes in, and
  // the pair is formed in the cycle before. y = (E - L) / 8 is rounded toward zero rather
  // than down, so that |y| never exceeds x = (E + L) >>> 3.
  assign code_sum = 27'(magnitude_d2) + 27'(magnitude_d1);
  assign code_difference = 27'(magnitude_d2) - 27'(magnitude_d1);
  assign code_difference_rounded = code_difference + (code_difference[26] ? 27'sd7 : 27'sd0);

  always_ff @(posedge clk) begin
    code_x_q <= 24'(code_sum >>> 3);
    code_y_q <= 24'(code_difference_rounded >>> 3);
  end

  assign vector_select = {phase_q[3] || phase_q[4], phase_q[1] || phase_q[4]};
  assign cordic_x = phase_q[2] ? code_x_q : vector[23:0];
  assign cordic_y = phase_q[2] ? code_y_q : vector[47:24];

  trk_cordic u_cordic (
    .clk           (clk),
    .x_in          (cordic_x),
    .y_in          (cordic_y),
    .four_quadrant (phase_q[2] || phase_q[3]),
    .negate        (phase_q[3] && pilot_wipe),
    .angle         (angle),
    .magnitude     (magnitude)
  );

  always_ff @(posedge clk) begin
    magnitude_d1 <= magnitude;
    magnitude_d2 <= magnitude_d1;
    angle_d1 <= angle;
  end

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      early_index_q <= memory_read_data[84:80];
      early_index_valid_q <= memory_read_data[85];
      early_filtered_q <= memory_read_data[79:64];
    end
  end

  // CARRIER ERROR
  logic               held_index_valid_q;
  logic signed [15:0] held_filtered_q;
  logic               pilot_index_valid_q;
  logic signed [15:0] pilot_state_q;
  logic signed [18:0] pilot_sum;
  logic signed [15:0] pilot_filtered;
  logic               update_pilot;
  logic signed [15:0] filtered_q;                         // F'
  logic               weighted_q;
  logic signed [20:0] threshold_scaled;                   // 4 * FALLBACK
  logic               above_threshold;
  logic               below_threshold;
  logic               beyond_threshold_q;
  logic               fallback;
  logic signed [15:0] error_source;
  logic signed [15:0] source_q;
  logic               pass_q;
  logic               fallback_q;
  logic [2:0]         next_weight_step;
  logic signed [15:0] weighted_sum;
  logic signed [15:0] carrier_error_q;
  logic signed [15:0] carrier_error_hold_q;
  logic               fallback_hold_q;
  logic               fallback_record_q;
  logic signed [15:0] filtered_hold_q;
  logic signed [15:0] filtered_state_q;

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      held_index_valid_q <= early_index_valid_q;
      held_filtered_q <= early_filtered_q;
      pilot_index_valid_q <= held_index_valid_q;
      pilot_state_q <= held_filtered_q;
    end
  end

  // The pilot angle leaves the CORDIC in phase 2 of the pilot stage and the data angle one cycle later.
  // F + ((D - F) >>> 2) is taken as (D + 3F) >>> 2, and |F'| > FALLBACK is tested on that sum
  // before the shift (F' > T when D + 3F >= 4T + 4, F' < -T when D + 3F < -4T), so the test
  // adds no carry chain of its own.
  assign pilot_sum = 19'($signed(angle)) + 19'(pilot_state_q) + (19'(pilot_state_q) <<< 1);
  assign pilot_filtered = 16'(pilot_sum >>> 2);
  assign threshold_scaled = $signed({3'b000, fallback_threshold, 2'b00});
  assign above_threshold = 21'(pilot_sum) >= threshold_scaled + 21'sd4;
  assign below_threshold = 21'(pilot_sum) < -threshold_scaled;
  assign update_pilot = stage_valid_q[PILOT_STAGE] && !stage_command_q[PILOT_STAGE]
                     && stage_system_q[PILOT_STAGE] && !stage_invalid_q[PILOT_STAGE] && pilot_index_valid_q;

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      filtered_q <= update_pilot ? pilot_filtered : pilot_state_q;
      weighted_q <= update_pilot;
      beyond_threshold_q <= above_threshold || below_threshold;
    end
  end

  assign fallback = weighted_q && beyond_threshold_q;

  always_comb begin
    if (stage_invalid_q[PILOT_STAGE]) begin
      error_source = '0;
    end else if (fallback) begin
      error_source = $signed(angle_d1);
    end else begin
      error_source = $signed(angle);
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q[3]) begin
      source_q <= error_source;
      pass_q <= !weighted_q || fallback;
      fallback_q <= fallback;
    end
  end

  always_comb begin
    case (1'b1)
      phase_q[2]: next_weight_step = 3'd0;
      phase_q[3]: next_weight_step = 3'd1;
      phase_q[4]: next_weight_step = 3'd2;
      phase_q[0]: next_weight_step = 3'd3;
      default:    next_weight_step = 3'd4;
    endcase
  end

  trk_loop_weight u_weight (
    .clk       (clk),
    .next_step (next_weight_step),
    .data      (phase_q[3] ? error_source : source_q),
    .pilot     (filtered_q),
    .gamma     (gamma),
    .kappa     (kappa),
    .sum       (weighted_sum)
  );

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      carrier_error_q <= pass_q ? source_q : weighted_sum;
      fallback_hold_q <= fallback_q;
      filtered_hold_q <= filtered_q;
      carrier_error_hold_q <= carrier_error_q;
      fallback_record_q <= fallback_hold_q;
      filtered_state_q <= filtered_hold_q;
    end
  end

  // FILTER PRODUCTS
  logic               carrier_system;
  logic               code_system;
  logic [31:0]        carrier_gains;
  logic [31:0]        code_gains;
  logic signed [15:0] multiplier_a;
  logic        [15:0] gain_q;
  logic        [15:0] proportional_gain_q;              // KP, taken with KI
  logic signed [31:0] product;
  logic        [31:0] step_value;

  assign carrier_system = stage_system_q[CARRIER_STAGE];
  assign code_system = stage_system_q[STATE_STAGE];
  assign carrier_gains = carrier_system ? pll_gal : pll_gps;
  assign code_gains = code_system ? dll_gal : dll_gps;

  // Each gain register is read once a dump, when its KI is picked, and KP is held from
  // that cycle, because the register may be written between the two products. The gain of
  // each product is picked a cycle early, so the gain registers in the host unit see a
  // plain register here.
  always_ff @(posedge clk) begin
    case (1'b1)
      phase_q[2]: gain_q <= carrier_gains[31:16];          // carrier KI
      phase_q[3]: gain_q <= proportional_gain_q;            // carrier KP
      phase_q[0]: gain_q <= code_gains[31:16];              // code KI
      default:    gain_q <= proportional_gain_q;            // code KP
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      proportional_gain_q <= carrier_gains[15:0];
    end
    if (phase_q[0]) begin
      proportional_gain_q <= code_gains[15:0];
    end
  end

  always_comb begin
    case (1'b1)
      phase_q[3]: multiplier_a = carrier_error_hold_q;
      phase_q[4]: multiplier_a = carrier_error_hold_q;
      phase_q[1]: multiplier_a = $signed(angle);
      default:    multiplier_a = $signed(angle_d1);
    endcase
  end

  trk_multiplier u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (gain_q),
    .product (product)
  );

  assign step_value = 32'(product >>> 8);

  // STATE, FILTERS AND RECORD
  logic [31:0] carrier_integrator_q;
  logic [31:0] code_integrator_q;
  logic [15:0] state_filtered_q;
  logic [4:0]  state_index_q;
  logic        state_index_valid_q;
  logic        state_system_q;
  logic        state_enabled_q;
  logic        state_run_q;
  logic [31:0] count_q;
  logic        update_loop;
  logic        discard;
  logic [4:0]  index_next;
  logic [31:0] count_next;

  assign update_loop = state_dump && !stage_invalid_q[STATE_STAGE];
  assign discard = !state_enabled_q || (state_run_q != stage_run_q[STATE_STAGE]);
  assign count_next = count_q + 32'd1;

  always_ff @(posedge clk) begin
    if (phase_q[4]) begin
      carrier_integrator_q <= memory_read_data[31:0];
      code_integrator_q <= memory_read_data[63:32];
      state_filtered_q <= stage_command_q[CARRIER_STAGE] ? memory_read_data[79:64] : filtered_state_q;
      state_index_q <= memory_read_data[84:80];
      state_index_valid_q <= memory_read_data[85];
      state_system_q <= memory_read_data[86];
      state_enabled_q <= memory_read_data[87];
      state_run_q <= memory_read_data[88];
    end

    if (phase_q[0] && update_loop) begin
      carrier_integrator_q <= carrier_integrator_q + step_value;
    end

    if (phase_q[3] && update_loop) begin
      code_integrator_q <= code_integrator_q + step_value;
    end

    if (phase_q[3]) begin
      count_q <= memory_read_data[31:0];
    end
  end

  // Record fields are loaded as they become ready; the record of the frame before has
  // already left when the first of them is written in phase 1. An invalid dump reports the
  // last frequencies, which come straight from the second state word.
  always_ff @(posedge clk) begin
    if (phase_q[1]) begin
      record_b[63:32] <= carrier_integrator_q + step_value;
      record_a[53] <= fallback_record_q;
      record_a[31:16] <= carrier_error_hold_q;
      record_a[15:0] <= stage_invalid_q[STATE_STAGE] ? 16'd0 : angle;
    end

    if (phase_q[3] && stage_invalid_q[STATE_STAGE]) begin
      record_b <= {memory_read_data[63:32], memory_read_data[95:64]};
    end

    if (phase_q[4]) begin
      record_a[63:56] <= stage_channel_q[STATE_STAGE];
      record_a[55] <= stage_system_q[STATE_STAGE];
      record_a[54] <= stage_invalid_q[STATE_STAGE];
      record_a[52] <= stage_run_q[STATE_STAGE];
      record_a[51] <= state_index_valid_q;
      record_a[50:48] <= 3'd0;
      record_a[47:32] <= count_next[15:0];
      if (!stage_invalid_q[STATE_STAGE]) begin
        record_b[31:0] <= code_integrator_q + step_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      upd_valid <= 1'b0;
      discarded <= 1'b0;
      cmd_ready <= 1'b0;
      write_b_q <= 1'b0;
    end else begin
      record_valid <= phase_q[4] && state_dump && !discard;
      upd_valid <= phase_q[4] && update_loop && !discard && !loop_open;
      discarded <= phase_q[4] && state_dump && discard;
      cmd_ready <= phase_q[4] && state_command;
      write_b_q <= phase_q[4] && ((state_dump && !discard) || command_start);
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q[4]) begin
      write_b_start_q <= stage_command_q[STATE_STAGE];
    end
  end

  assign upd_channel = record_a[63:56];
  assign upd_run = record_a[52];
  assign upd_data = {record_b[31:0], record_b[63:32]};

  // STATE WORDS
  // Word A holds the enable and run flags of the channel in bits 87 and 88, beside the fields
  // of the specification, so that dumps of stopped or restarted channels can be discarded.
  // The secondary index steps on every Galileo dump, invalid ones included.
  assign index_next = !(state_dump && stage_system_q[STATE_STAGE]) ? state_index_q
                    : (state_index_q == 5'd24) ? 5'd0
                    : state_index_q + 5'd1;

  assign write_a = state_dump ? !discard : (command_start || command_stop || command_secondary);

  always_comb begin
    state_a_write = {39'd0, state_run_q, state_enabled_q, state_system_q, state_index_valid_q,
                     index_next, state_filtered_q, code_integrator_q, carrier_integrator_q};
    if (command_start) begin
      state_a_write = {39'd0, cmd_run, 1'b1, cmd_system, 1'b0, 5'd0, 16'd0, cmd_code_freq, cmd_carrier_freq};
    end else if (command_stop) begin
      state_a_write[87] = 1'b0;
    end else if (command_secondary) begin
      state_a_write[85] = 1'b1;
      state_a_write[84:80] = cmd_secondary;
    end
  end

  assign state_b_write = write_b_start_q ? {32'd0, cmd_code_freq, cmd_carrier_freq, 32'd0}
                                         : {32'd0, record_b[31:0], record_b[63:32], count_next};

  logic unused_state_bits;

  assign unused_state_bits = ^memory_read_data[127:96];

endmodule

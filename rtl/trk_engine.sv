// Channel engine that correlates one channel context over the 64 samples of a block.
module trk_engine
  import trk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] context_in,
  input  logic         active_in,
  input  logic         sample_valid,
  input  logic [15:0]  sample,
  input  logic         block_invalid,
  output logic         done,
  output logic [511:0] context_out,
  output logic         refill_valid,
  output logic [7:0]   refill_block,
  output logic         epoch_ahead,
  output logic         dump_valid,
  output logic [287:0] dump_data,
  output logic         dump_invalid
);

  localparam int REPLICAS = 6;                        // Ed, Pd, Ld, Ep, Pp, Lp
  localparam logic [11:0] GPS_LAST_CHIP = 12'(GPS_CHIPS - 1);
  localparam logic [11:0] GAL_LAST_CHIP = 12'(GAL_CHIPS - 1);

  // CONTEXT FIELDS
  logic [63:0] phase_word;
  logic [63:0] frequency_word;
  logic [63:0] control_word;
  logic [63:0] window_word;
  logic [287:0] accumulator_word;

  assign phase_word = context_in[64*CTX_PHASE +: 64];
  assign frequency_word = context_in[64*CTX_FREQ +: 64];
  assign control_word = context_in[64*CTX_CONTROL +: 64];
  assign window_word = context_in[64*CTX_WINDOW +: 64];
  assign accumulator_word = context_in[64*CTX_CONTROL+32 +: 288];

  // SLOT SEQUENCE
  logic       running_q;
  logic [6:0] cycle_q;
  logic       done_q;
  logic       active_q;
  logic       step;
  logic       last_cycle;

  assign last_cycle = running_q && cycle_q == 7'(SLOT_CYCLES - 1);
  assign step = sample_valid && active_q && running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= last_cycle;
      if (start) begin
        running_q <= 1'b1;
      end else if (last_cycle) begin
        running_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cycle_q <= 7'd1;
      active_q <= active_in;
    end else if (running_q) begin
      cycle_q <= cycle_q + 7'd1;
    end
  end

  assign done = done_q;

  // STATIC FIELDS
  logic [31:0] carrier_frequency_q;
  logic [31:0] code_frequency_q;
  logic        system_q;
  logic        boc_q;
  logic [5:0]  prn_q;
  logic [7:0]  spacing_q;
  logic [63:0] window_q;
  logic        stepped_q;
  logic        spare_q;                               // word 2 [31], written back as 0 after an active slot

  always_ff @(posedge clk) begin
    if (start) begin
      stepped_q <= active_in || control_word[CTL_STEPPED];
      spare_q <= active_in ? 1'b0 : control_word[31];
      carrier_frequency_q <= frequency_word[31:0];
      code_frequency_q <= frequency_word[63:32];
      system_q <= control_word[CTL_SYSTEM];
      boc_q <= control_word[CTL_BOC];
      prn_q <= control_word[CTL_PRN_LSB +: 6];
      spacing_q <= control_word[CTL_SPACING_LSB +: 8];
      window_q <= window_word;
    end
  end

  // CARRIER AND CODE NCOS
  logic [31:0] carrier_phase_q;
  logic [31:0] code_phase_q;
  logic [11:0] chip_q;
  logic        carry_q;                               // the step into this sample carried
  logic        fresh_q;                               // first sample after a start, with no step behind it
  logic [31:0] code_phase_next;
  logic        code_carry;
  logic [11:0] last_chip;
  logic        chip_at_last;
  logic        chip_at_zero;
  logic [11:0] chip_after;
  logic [11:0] chip_before;

  assign last_chip = system_q ? GAL_LAST_CHIP : GPS_LAST_CHIP;
  assign chip_at_last = chip_q == last_chip;
  assign chip_at_zero = chip_q == 12'd0;
  assign chip_after = chip_at_last ? 12'd0 : chip_q + 12'd1;
  assign chip_before = chip_at_zero ? last_chip : chip_q - 12'd1;
  assign {code_carry, code_phase_next} = {1'b0, code_phase_q} + {1'b0, code_frequency_q};

  // The carry into the first sample of a block comes from the last step of
  // the block before, and is kept in the context because an update may have
  // changed the code frequency since.
  always_ff @(posedge clk) begin
    if (start) begin
      carrier_phase_q <= phase_word[31:0];
      code_phase_q <= phase_word[63:32];
      chip_q <= control_word[CTL_CHIP_LSB +: 12];
      carry_q <= control_word[CTL_CARRY];
      fresh_q <= active_in && !control_word[CTL_STEPPED];
    end else if (step) begin
      carrier_phase_q <= carrier_phase_q + carrier_frequency_q;
      code_phase_q <= code_phase_next;
      carry_q <= code_carry;
      fresh_q <= 1'b0;
      if (code_carry) begin
        chip_q <= chip_after;
      end
    end
  end

  // EARLY AND LATE OFFSETS
  // The offset h * 2^24 leaves the low 24 phase bits alone, so an 8-bit sum gives both the carry and bit 31.
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]  early_sum;                             // carry and top byte of f + d
  logic [8:0]  late_difference;                       // borrow and top byte of f - d
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] late_chip;
  logic [4:0]  early_index;
  logic        carried;
  logic        epoch;

  assign early_sum = {1'b0, code_phase_q[31:24]} + {1'b0, spacing_q};
  assign late_difference = {1'b0, code_phase_q[31:24]} - {1'b0, spacing_q};
  assign late_chip = late_difference[8] ? chip_before : chip_q;
  assign early_index = early_sum[8] ? chip_after[4:0] : chip_q[4:0];
  // A start has no step behind it, so its first sample counts as carried when its phase is below its frequency.
  assign carried = fresh_q ? code_phase_q < code_frequency_q : carry_q;
  assign epoch = chip_at_zero && carried;

  // STAGE 1: SAMPLE AND NCO TAPS
  // Data registers of stages 1 and 2 load in every cycle. Stage 3 is cleared when idle, so the accumulators then add zero and need no hold multiplexer.
  logic        stage1_valid_q;
  logic [15:0] stage1_sample_q;
  logic [5:0]  stage1_angle_q;
  logic [4:0]  stage1_early_q;
  logic [4:0]  stage1_prompt_q;
  logic [4:0]  stage1_late_q;
  logic [2:0]  stage1_subcarrier_q;                   // early, prompt, late phase bit 31
  logic        stage1_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= step;
    end
  end

  always_ff @(posedge clk) begin
    stage1_sample_q <= sample;
    stage1_angle_q <= carrier_phase_q[31:26];
    stage1_early_q <= early_index;
    stage1_prompt_q <= chip_q[4:0];
    stage1_late_q <= late_chip[4:0];
    stage1_subcarrier_q <= {early_sum[7], code_phase_q[31], late_difference[7]};
    stage1_epoch_q <= epoch;
  end

  // STAGE 2: CARRIER TABLE AND REPLICAS
  function automatic logic signed [4:0] cosine(input logic [5:0] angle);
    logic [4:0] offset;
    logic [3:0] magnitude;
    offset = angle[4] ? 5'd16 - {1'b0, angle[3:0]} : {1'b0, angle[3:0]};
    case (offset)
      5'd0, 5'd1, 5'd2: magnitude = 4'd15;
      5'd3, 5'd4:       magnitude = 4'd14;
      5'd5:             magnitude = 4'd13;
      5'd6, 5'd7:       magnitude = 4'd12;
      5'd8:             magnitude = 4'd11;
      5'd9:             magnitude = 4'd10;
      5'd10:            magnitude = 4'd8;
      5'd11:            magnitude = 4'd7;
      5'd12:            magnitude = 4'd6;
      5'd13:            magnitude = 4'd4;
      5'd14:            magnitude = 4'd3;
      5'd15:            magnitude = 4'd1;
      default:          magnitude = 4'd0;
    endcase
    // quadrants 1 and 2 are negative
    return (angle[5] ^ angle[4]) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  logic [REPLICAS-1:0] replica_bit;
  logic [4:0]          chip_index [3];

  assign chip_index[0] = stage1_early_q;
  assign chip_index[1] = stage1_prompt_q;
  assign chip_index[2] = stage1_late_q;

  for (genvar r = 0; r < 3; r++) begin : g_replica
    logic subcarrier;
    assign subcarrier = boc_q && stage1_subcarrier_q[2-r];
    assign replica_bit[r] = window_q[{1'b0, chip_index[r]}] ^ subcarrier;
    assign replica_bit[3+r] = window_q[{1'b1, chip_index[r]}] ^ subcarrier;
  end

  logic                 stage2_valid_q;
  logic [15:0]          stage2_sample_q;
  logic signed [4:0]    stage2_cosine_q;
  logic signed [4:0]    stage2_sine_q;
  logic [REPLICAS-1:0]  stage2_negate_q;
  logic                 stage2_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sample_q <= stage1_sample_q;
    stage2_cosine_q <= cosine(stage1_angle_q);
    stage2_sine_q <= cosine(stage1_angle_q - 6'd16);
    stage2_negate_q <= replica_bit;
    stage2_epoch_q <= stage1_epoch_q;
  end

  // STAGE 3: CARRIER MIX
  logic signed [7:0]  in_phase;
  logic signed [7:0]  quadrature;
  logic signed [13:0] mixed_in_phase;
  logic signed [13:0] mixed_quadrature;

  assign in_phase = stage2_sample_q[15:8];
  assign quadrature = stage2_sample_q[7:0];
  assign mixed_in_phase = in_phase * stage2_cosine_q + quadrature * stage2_sine_q;
  assign mixed_quadrature = quadrature * stage2_cosine_q - in_phase * stage2_sine_q;

  logic                stage3_valid_q;
  logic                stage3_epoch_q;
  logic [13:0]         stage3_in_phase_q;
  logic [13:0]         stage3_quadrature_q;
  logic [REPLICAS-1:0] stage3_negate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
      stage3_epoch_q <= 1'b0;
      stage3_in_phase_q <= '0;
      stage3_quadrature_q <= '0;
      stage3_negate_q <= '0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_epoch_q <= stage2_valid_q && stage2_epoch_q;
      stage3_in_phase_q <= stage2_valid_q ? mixed_in_phase : 14'd0;
      stage3_quadrature_q <= stage2_valid_q ? mixed_quadrature : 14'd0;
      stage3_negate_q <= stage2_valid_q ? stage2_negate_q : '0;
    end
  end

  // STAGE 4: SIGN SELECT AND ACCUMULATE
  logic [ACC_COUNT-1:0][ACC_BITS-1:0] accumulator_q;

  for (genvar i = 0; i < ACC_COUNT; i++) begin : g_accumulator
    logic [13:0]         mixed;
    logic                negate;
    logic [ACC_BITS-1:0] addend;
    logic [ACC_BITS-1:0] base;

    assign mixed = (i % 2 == 0) ? stage3_in_phase_q : stage3_quadrature_q;
    assign negate = stage3_negate_q[i/2];
    assign addend = {{(ACC_BITS - 14){mixed[13]}}, mixed} ^ {ACC_BITS{negate}};
    assign base = stage3_epoch_q ? '0 : accumulator_q[i];

    always_ff @(posedge clk) begin
      if (start) begin
        accumulator_q[i] <= accumulator_word[ACC_BITS*i +: ACC_BITS];
      end else begin
        accumulator_q[i] <= base + addend + ACC_BITS'(negate);
      end
    end
  end

  // INVALID FLAG
  logic invalid_q;
  logic counted_q;                                    // a sample of this slot has been accumulated

  always_ff @(posedge clk) begin
    if (start) begin
      invalid_q <= control_word[CTL_INVALID];
      counted_q <= 1'b0;
    end else if (stage3_valid_q) begin
      invalid_q <= stage3_epoch_q ? block_invalid : invalid_q || block_invalid;
      counted_q <= 1'b1;
    end
  end

  // DUMP
  // The partition captures the accumulators on the edge that clears them, so the dump needs no register of its own.
  assign epoch_ahead = stage3_epoch_q;
  assign dump_valid = stage3_epoch_q;
  assign dump_data = accumulator_q;
  assign dump_invalid = stage3_epoch_q && (invalid_q || (block_invalid && counted_q));

  // REFILL
  logic [7:0] first_block_q;
  logic [7:0] next_block;
  logic       refill_valid_q;
  logic [7:0] refill_block_q;

  assign next_block = late_chip[11:4] + 8'd1;

  always_ff @(posedge clk) begin
    if (running_q && cycle_q == 7'd1) begin
      first_block_q <= late_chip[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid_q <= 1'b0;
    end else begin
      refill_valid_q <= last_cycle && active_q && late_chip[11:4] != first_block_q;
    end
  end

  always_ff @(posedge clk) begin
    refill_block_q <= system_q ? next_block : {2'b00, next_block[5:0]};
  end

  assign refill_valid = refill_valid_q;
  assign refill_block = refill_block_q;

  // CONTEXT WRITE-BACK
  logic [63:0] control_out;

  assign control_out = {
    accumulator_q[1][7:0], accumulator_q[0],
    spare_q, carry_q, stepped_q, spacing_q, prn_q, invalid_q, boc_q, system_q, chip_q
  };
  assign context_out = {
    window_q,
    accumulator_q[ACC_COUNT-1:2], accumulator_q[1][ACC_BITS-1:8],
    control_out,
    code_frequency_q, carrier_frequency_q,
    code_phase_q, carrier_phase_q
  };

endmodule

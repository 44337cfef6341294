// Serial radix-4 sum of the weighted data and pilot carrier errors, shifted right by 8.
module trk_loop_weight (
  input  logic               clk,
  input  logic        [2:0]  next_step,       // step of the next cycle, 0 to 4; step 0 starts a new sum
  input  logic signed [15:0] data,            // D_data
  input  logic signed [15:0] pilot,           // filtered pilot error
  input  logic        [7:0]  gamma,
  input  logic        [7:0]  kappa,
  output logic signed [15:0] sum              // (gamma * data + kappa * pilot) >>> 8, in step 4
);

  // The low digits go first and two result bits leave the accumulator each step, so the
  // floor of the division by 256 is exact when the last digit (weight 256) is added unshifted.
  logic signed [16:0] accumulator_q;
  logic signed [18:0] total;
  logic        [2:0]  step_q;
  logic        [2:0]  gamma_digit_q;
  logic        [2:0]  kappa_digit_q;
  logic        [7:0]  gamma_q;
  logic        [7:0]  kappa_q;
  logic        [7:0]  gamma_taken;
  logic        [7:0]  kappa_taken;

  function automatic logic [2:0] digit_bits(input logic [7:0] weight, input logic [2:0] index);
    logic [16:0] extended;
    extended = {8'd0, weight, 1'b0};
    return extended[2*index+:3];
  endfunction

  // Booth term: one of 0, +-x, +-2x, returned as the inverted or plain magnitude and the carry of a negation
  function automatic logic [18:0] term(input logic [2:0] triple, input logic signed [15:0] x);
    logic signed [17:0] magnitude;
    logic               negative;
    unique case (triple)
      3'b001, 3'b010: magnitude = 18'(x);
      3'b011, 3'b100: magnitude = 18'(x) <<< 1;
      3'b101, 3'b110: magnitude = 18'(x);
      default:        magnitude = '0;
    endcase
    negative = triple[2] && !(triple[1] && triple[0]);
    return {negative ? ~magnitude : magnitude, negative};
  endfunction

  // The weights are taken in the cycle before step 0 and held for the other steps, because
  // the register may be written during a sum. The digits are picked a cycle early, off the
  // adder's path.
  assign gamma_taken = (next_step == 3'd0) ? gamma : gamma_q;
  assign kappa_taken = (next_step == 3'd0) ? kappa : kappa_q;

  always_ff @(posedge clk) begin
    if (next_step == 3'd0) begin
      gamma_q <= gamma;
      kappa_q <= kappa;
    end
  end

  always_ff @(posedge clk) begin
    step_q <= next_step;
    gamma_digit_q <= digit_bits(gamma_taken, next_step);
    kappa_digit_q <= digit_bits(kappa_taken, next_step);
  end

  logic [18:0] data_term;
  logic [18:0] pilot_term;

  assign data_term = term(gamma_digit_q, data);
  assign pilot_term = term(kappa_digit_q, pilot);

  assign total = ((step_q == 3'd0) ? 19'sd0 : 19'(accumulator_q))
               + 19'($signed(data_term[18:1])) + 19'($signed(pilot_term[18:1]))
               + 19'(data_term[0]) + 19'(pilot_term[0]);

  always_ff @(posedge clk) begin
    accumulator_q <= 17'(total >>> 2);
  end

  assign sum = 16'(total);

endmodule

// Pipelined vectoring CORDIC that takes one vector a cycle and gives its angle and magnitude fourteen cycles later.
module trk_cordic
  import trk_pkg::*;
(
  input  logic               clk,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic               four_quadrant,  // a turned vector starts at half a cycle
  input  logic               negate,         // take the vector as (-x, -y)
  output logic        [15:0] angle,          // 2^16 per cycle
  output logic signed [25:0] magnitude
);

  // Iterations 0 to 9 take a stage each and the narrow ones from 10 on go two to a stage,
  // so the latency (one input stage and 13 iteration stages) is 4 modulo the 5-cycle frame.
  localparam int STAGES = 13;
  localparam int SINGLE_STAGES = 10;
  localparam logic [15:0] ARCTANGENT [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  function automatic int first_iteration(input int stage);
    return (stage < SINGLE_STAGES) ? stage : SINGLE_STAGES + 2 * (stage - SINGLE_STAGES);
  endfunction

  function automatic int iteration_count(input int stage);
    return (stage < SINGLE_STAGES) ? 1 : 2;
  endfunction

  function automatic logic [15:0] table_sum();
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      sum += ARCTANGENT[i];
    end
    return sum;
  endfunction

  localparam logic [15:0] TABLE_SUM = table_sum();

  // Before iteration i the residual angle is below 2^(1-i) radian, so |y| < 1.65 * 2^23.5 * 2^(1-i),
  // which needs 27 - i bits. One more bit covers the rounding of the shifts with a wide margin.
  function automatic int y_width(input int iteration);
    return (iteration < 2) ? 26 : 28 - iteration;
  endfunction

  // INPUT STAGE
  // The requested negation wraps in 24 bits like the accumulators, so (-2^23, y) stays
  // negative and is then turned. x is never negative from here on and stays below 2^25.
  logic signed [23:0] x_negated;
  logic signed [23:0] y_negated;
  logic               turned;
  logic               zero_vector;
  logic        [24:0] x_start_q;
  logic signed [25:0] y_start_q;
  logic        [15:0] z_start_q;

  assign x_negated = negate ? -x_in : x_in;
  assign y_negated = negate ? -y_in : y_in;
  assign turned = x_negated[23];
  assign zero_vector = (x_in == 24'sd0) && (y_in == 24'sd0);

  // The vector (0, 0) keeps y at 0 and so turns the same way at every step, adding the whole
  // table. Its angle starts at minus that sum to end at 0, away from the iterations' paths.
  always_ff @(posedge clk) begin
    x_start_q <= 25'(turned ? -26'(x_negated) : 26'(x_negated));
    y_start_q <= turned ? -26'(y_negated) : 26'(y_negated);
    if (zero_vector) begin
      z_start_q <= -TABLE_SUM;
    end else if (four_quadrant && turned) begin
      z_start_q <= 16'h8000;
    end else begin
      z_start_q <= 16'h0000;
    end
  end

  // ITERATIONS
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int FIRST = first_iteration(k);
    localparam int COUNT = iteration_count(k);
    localparam int Y_IN = y_width(FIRST);
    localparam int Y_OUT = y_width(FIRST + COUNT);

    logic        [24:0]     x_previous;
    logic signed [Y_IN-1:0] y_previous;
    logic        [15:0]     z_previous;
    logic signed [26:0]     x_next;
    logic signed [26:0]     y_next;
    logic        [15:0]     z_next;
    logic        [24:0]     x_q;
    logic        [15:0]     z_q;

    if (k == 0) begin : g_from_input
      assign x_previous = x_start_q;
      assign y_previous = y_start_q;
      assign z_previous = z_start_q;
    end else begin : g_from_stage
      assign x_previous = g_stage[k-1].x_q;
      assign y_previous = g_stage[k-1].g_y.y_q;
      assign z_previous = g_stage[k-1].z_q;
    end

    always_comb begin
      logic signed [26:0] x;
      logic signed [26:0] y;
      x = 27'(x_previous);
      y = 27'(y_previous);
      z_next = z_previous;
      for (int j = 0; j < COUNT; j++) begin
        if (!y[26]) begin
          x_next = x + (y >>> (FIRST + j));
          y_next = y - (x >>> (FIRST + j));
          z_next = z_next + ARCTANGENT[FIRST+j];
        end else begin
          x_next = x - (y >>> (FIRST + j));
          y_next = y + (x >>> (FIRST + j));
          z_next = z_next - ARCTANGENT[FIRST+j];
        end
        x = x_next;
        y = (y_next <<< (27 - y_width(FIRST + j + 1))) >>> (27 - y_width(FIRST + j + 1));
      end
    end

    always_ff @(posedge clk) begin
      x_q <= x_next[24:0];
      z_q <= z_next;
    end

    // The last y is not needed.
    if (k < STAGES - 1) begin : g_y
      logic signed [Y_OUT-1:0] y_q;

      always_ff @(posedge clk) begin
        y_q <= y_next[Y_OUT-1:0];
      end
    end else begin : g_no_y
      logic unused_y;

      assign unused_y = ^y_next;
    end
  end

  assign angle = g_stage[STAGES-1].z_q;
  assign magnitude = 26'(g_stage[STAGES-1].x_q);

endmodule

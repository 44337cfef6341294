// Dump buffers of the partitions and the round-robin choice of the next dump for the loop engine.
module trk_dump_arbiter
  import trk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // PARTITION DUMP BUSES
  input  logic [LANES-1:0]                    dump_valid,
  input  logic [LANES-1:0][1:0]               dump_beat,
  input  logic [LANES-1:0][95:0]              dump_data,
  input  logic [LANES-1:0][LOCAL_BITS-1:0]    dump_channel,
  input  logic [LANES-1:0]                    dump_run,
  input  logic [LANES-1:0]                    dump_invalid,
  input  logic [LANES-1:0]                    dump_system,
  output logic [LANES-1:0]                    dump_credit,

  // CHOICE
  input  logic                                arbitrate,          // last cycle of a frame
  input  logic                                take,               // with arbitrate: the candidate owns the next frame
  output logic                                candidate_valid,
  output logic [CHANNEL_BITS-1:0]             candidate_channel,
  output logic                                candidate_run,
  output logic                                candidate_invalid,
  output logic                                candidate_system,

  // VECTORS OF THE GRANTED DUMP
  input  logic [1:0]                          vector_select,      // 0 early, 1 late, 2 pilot prompt, 3 data prompt
  output logic [47:0]                         vector              // Q [47:24], I [23:0]
);

  localparam int PARTITION_BITS = $clog2(LANES);

  // BUFFERS
  // Only the eight accumulators that the discriminators read are kept. Early and late come
  // from the data correlators for GPS and from the pilot correlators for Galileo.
  logic [LANES-1:0]                   full_q;
  logic [LANES-1:0][CHANNEL_BITS-1:0] channel_q;    // channel number of the whole bank
  logic [LANES-1:0]                   run_q;
  logic [LANES-1:0]                   invalid_q;
  logic [LANES-1:0]                   system_q;
  logic [LANES-1:0][3:0][47:0]        vector_q;     // early, late, pilot prompt, data prompt

  logic                               granted_q;
  logic [PARTITION_BITS-1:0]          granted_partition_q;
  logic [PARTITION_BITS-1:0]          pointer_q;
  logic [PARTITION_BITS-1:0]          candidate_partition;
  logic [LANES-1:0]                   release_now;

  for (genvar p = 0; p < LANES; p++) begin : g_buffer
    logic beat0;
    logic beat1;
    logic beat2;

    assign beat0 = dump_valid[p] && (dump_beat[p] == 2'd0);
    assign beat1 = dump_valid[p] && (dump_beat[p] == 2'd1);
    assign beat2 = dump_valid[p] && (dump_beat[p] == 2'd2);
    assign release_now[p] = arbitrate && granted_q && (granted_partition_q == PARTITION_BITS'(p));

    // A granted buffer stops requesting at once; its data stay until the credit has gone out.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full_q[p] <= 1'b0;
      end else if (beat2) begin
        full_q[p] <= 1'b1;
      end else if (take && (candidate_partition == PARTITION_BITS'(p))) begin
        full_q[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (beat0) begin
        channel_q[p] <= CHANNEL_BITS'(p * CHANNEL_STRIDE) + CHANNEL_BITS'(dump_channel[p]);
        run_q[p] <= dump_run[p];
        invalid_q[p] <= dump_invalid[p];
        system_q[p] <= dump_system[p];
        vector_q[p][3] <= dump_data[p][95:48];
      end

      if ((beat0 && !dump_system[p]) || (beat1 && dump_system[p])) begin
        vector_q[p][0] <= dump_system[p] ? dump_data[p][95:48] : dump_data[p][47:0];
      end

      if ((beat1 && !dump_system[p]) || (beat2 && dump_system[p])) begin
        vector_q[p][1] <= dump_system[p] ? dump_data[p][95:48] : dump_data[p][47:0];
      end

      if (beat2 && dump_system[p]) begin
        vector_q[p][2] <= dump_data[p][47:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dump_credit[p] <= 1'b0;
      end else begin
        dump_credit[p] <= release_now[p];
      end
    end
  end

  // ROUND ROBIN
  // LANES is a power of two, so the partition index wraps by itself.
  always_comb begin
    logic [PARTITION_BITS-1:0] index;
    candidate_valid = 1'b0;
    candidate_partition = '0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      index = pointer_q + PARTITION_BITS'(offset);
      if (full_q[index]) begin
        candidate_valid = 1'b1;
        candidate_partition = index;
      end
    end
  end

  assign candidate_channel = channel_q[candidate_partition];
  assign candidate_run = run_q[candidate_partition];
  assign candidate_invalid = invalid_q[candidate_partition];
  assign candidate_system = system_q[candidate_partition];

  // A candidate that is refused for a pending command or a channel hazard still moves
  // the pointer on, so one blocked partition never holds back the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      granted_partition_q <= '0;
      pointer_q <= '0;
    end else if (arbitrate) begin
      granted_q <= take;
      granted_partition_q <= candidate_partition;
      if (candidate_valid) begin
        pointer_q <= candidate_partition + 1'b1;
      end
    end
  end

  assign vector = vector_q[granted_partition_q][vector_select];

endmodule

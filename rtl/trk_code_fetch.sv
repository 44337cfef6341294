// Code fetch: the GPS and Galileo code memories, refill queues, start windows and host access.
module trk_code_fetch
  import trk_pkg::*;
#(
  parameter int QUEUE_DEPTH = 1 << $clog2(ENGINES), // refill requests held per partition, one a slot from each engine
  parameter int FILL_CREDITS = 2                   // fill buffer entries in each partition port
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // REFILL REQUESTS, one bus per partition
  input  logic [LANES-1:0]                 request_valid,
  input  logic [LANES-1:0][LOCAL_BITS-1:0] request_channel,
  input  logic [LANES-1:0][7:0]            request_block,
  input  logic [LANES-1:0]                 request_system,
  input  logic [LANES-1:0][5:0]            request_prn,
  input  logic [LANES-1:0]                 request_run,

  // FILLS, at most one a cycle
  output logic [LANES-1:0]                 fill_valid,
  output logic [LOCAL_BITS-1:0]            fill_channel,
  output logic                             fill_half,
  output logic                             fill_run,
  output logic [15:0]                      fill_data,
  output logic [15:0]                      fill_pilot,
  input  logic [LANES-1:0]                 fill_credit,       // a fill left that partition's port

  // START WINDOWS
  input  logic                             window_valid,
  output logic                             window_ready,
  input  logic                             window_system,
  input  logic [5:0]                       window_prn,
  input  logic [7:0]                       window_block,      // block of the prompt chip
  output logic                             window_done,
  output logic [63:0]                      window_data,

  // HOST ACCESS, held until done
  input  logic                             code_access_valid,
  input  logic                             code_access_write,
  input  logic [1:0]                       code_access_memory, // 0 GPS, 1 E1-B, 2 E1-C
  input  logic [7:0]                       code_access_address,
  input  logic [255:0]                     code_access_data,
  output logic                             code_access_done,
  output logic [255:0]                     code_access_read_data
);

  localparam int REQUEST_BITS = LOCAL_BITS + 16;   // channel, block, system, PRN, run

  // ADDRESS MAP
  // GPS: chips 16b to 16b+15 of PRN index p are field b mod 8 of word 8p + b/8.
  // Galileo: field b mod 16 of word 16p + b/16 in both memories. Index bits
  // above the 32 GPS and 16 Galileo codes are not decoded.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [7:0] code_address(logic system, logic [5:0] prn, logic [7:0] block);
    return system ? {prn[3:0], block[7:4]} : {prn[4:0], block[5:3]};
  endfunction

  function automatic logic [3:0] code_field(logic system, logic [7:0] block);
    return system ? block[3:0] : {1'b0, block[2:0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // REFILL QUEUES
  logic [LANES-1:0]                   queue_empty;
  logic [LANES-1:0][REQUEST_BITS-1:0] queue_head;
  logic [LANES-1:0]                   queue_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue
    trk_top_fifo #(
      .WIDTH (REQUEST_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (request_valid[lane]),
      .push_data ({request_run[lane], request_prn[lane], request_system[lane],
                   request_block[lane], request_channel[lane]}),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane])
    );
  end

  // FILL CREDITS
  // Credits are a thermometer code, so that eligibility is one gate behind
  // registers.
  logic [LANES-1:0][FILL_CREDITS-1:0] credit_q;    // bit i: more than i credits left
  logic [LANES-1:0]                   eligible;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = ~queue_empty[lane] & credit_q[lane][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fill_credit[lane] && !queue_pop[lane]) begin
          credit_q[lane] <= FILL_CREDITS'({credit_q[lane], 1'b1});
        end else if (!fill_credit[lane] && queue_pop[lane]) begin
          credit_q[lane] <= credit_q[lane] >> 1;
        end
      end
    end
  end

  // ROUND ROBIN OVER THE PARTITIONS
  // Some partition is granted whenever one is eligible, so the choice of
  // source below looks at the eligible flags and not at the grant.
  logic [LANES-1:0] turn_q;                        // one-hot, the partition served first
  logic [LANES-1:0] grant;

  always_comb begin
    grant = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (turn_q[lane] && eligible[(lane + step) % LANES]) begin
          grant = '0;
          grant[(lane + step) % LANES] = 1'b1;
        end
      end
    end
  end

  assign queue_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= LANES'(1);
    end else if (|grant) begin
      turn_q <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

  // START WINDOW REQUEST
  typedef enum logic [1:0] {
    WINDOW_IDLE   = 2'd0,
    WINDOW_FIRST  = 2'd1,
    WINDOW_SECOND = 2'd2,
    WINDOW_WAIT   = 2'd3
  } window_state_t;

  window_state_t window_state_q;
  logic          window_system_q;
  logic [5:0]    window_prn_q;
  logic [7:0]    window_block_q;                   // block b of the prompt chip, then b + 1
  logic          window_issue;

  assign window_ready = window_state_q == WINDOW_IDLE;
  assign window_issue = ~|eligible & ((window_state_q == WINDOW_FIRST) | (window_state_q == WINDOW_SECOND));

  // HOST REQUEST
  // A request is taken once and then waits for valid to fall, so a valid
  // held high past done does not start a second access.
  typedef enum logic [1:0] {
    HOST_IDLE    = 2'd0,
    HOST_PENDING = 2'd1,
    HOST_BUSY    = 2'd2,
    HOST_RELEASE = 2'd3
  } host_state_t;

  host_state_t host_state_q;
  logic        host_issue;

  assign host_issue = ~|eligible & ~window_issue & (host_state_q == HOST_PENDING);

  // ISSUE, the registers in front of the memory pins
  logic [REQUEST_BITS-1:0] granted_request;

  always_comb begin
    granted_request = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) granted_request = queue_head[lane];
    end
  end

  logic [LOCAL_BITS-1:0] granted_channel;
  logic [7:0]            granted_block;
  logic                  granted_system;
  logic [5:0]            granted_prn;
  logic                  granted_run;

  assign {granted_run, granted_prn, granted_system, granted_block, granted_channel} = granted_request;

  logic                  issue_gps_q;
  logic                  issue_data_q;             // E1-B
  logic                  issue_pilot_q;            // E1-C
  logic                  issue_write_q;
  logic [7:0]            issue_address_q;
  logic [LANES-1:0]      issue_lane_q;             // refill of that partition
  logic                  issue_window_q;
  logic                  issue_host_q;
  logic [LOCAL_BITS-1:0] issue_channel_q;
  logic                  issue_half_q;
  logic                  issue_run_q;
  logic                  issue_system_q;
  logic [3:0]            issue_field_q;
  logic                  issue_second_q;           // second read of a window

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_gps_q    <= 1'b0;
      issue_data_q   <= 1'b0;
      issue_pilot_q  <= 1'b0;
      issue_write_q  <= 1'b0;
      issue_lane_q   <= '0;
    end else if (|eligible) begin
      issue_gps_q    <= ~granted_system;
      issue_data_q   <= granted_system;
      issue_pilot_q  <= granted_system;
      issue_write_q  <= 1'b0;
      issue_lane_q   <= grant;
    end else if (window_issue) begin
      issue_gps_q    <= ~window_system_q;
      issue_data_q   <= window_system_q;
      issue_pilot_q  <= window_system_q;
      issue_write_q  <= 1'b0;
      issue_lane_q   <= '0;
    end else if (host_issue) begin
      issue_gps_q    <= code_access_memory == 2'd0;
      issue_data_q   <= code_access_memory == 2'd1;
      issue_pilot_q  <= code_access_memory == 2'd2;
      issue_write_q  <= code_access_write;
      issue_lane_q   <= '0;
    end else begin
      issue_gps_q    <= 1'b0;
      issue_data_q   <= 1'b0;
      issue_pilot_q  <= 1'b0;
      issue_write_q  <= 1'b0;
      issue_lane_q   <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_window_q <= 1'b0;
      issue_host_q   <= 1'b0;
    end else begin
      issue_window_q <= window_issue;
      issue_host_q   <= host_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (|eligible) begin
      issue_address_q <= code_address(granted_system, granted_prn, granted_block);
      issue_channel_q <= granted_channel;
      issue_half_q    <= granted_block[0];
      issue_run_q     <= granted_run;
      issue_system_q  <= granted_system;
      issue_field_q   <= code_field(granted_system, granted_block);
      issue_second_q  <= 1'b0;
    end else if (window_issue) begin
      issue_address_q <= code_address(window_system_q, window_prn_q, window_block_q);
      issue_channel_q <= '0;
      issue_half_q    <= window_block_q[0];
      issue_run_q     <= 1'b0;
      issue_system_q  <= window_system_q;
      issue_field_q   <= code_field(window_system_q, window_block_q);
      issue_second_q  <= window_state_q == WINDOW_SECOND;
    end else begin
      issue_address_q <= code_access_address;
      issue_channel_q <= '0;
      issue_half_q    <= 1'b0;
      issue_run_q     <= 1'b0;
      issue_system_q  <= 1'b0;
      issue_field_q   <= '0;
      issue_second_q  <= 1'b0;
    end
  end

  // MEMORIES
  // Host writes take their data straight from the held staging word.
  logic [127:0] gps_read;
  logic [255:0] data_read;
  logic [255:0] pilot_read;

  trk_mem_sp128 u_gps_codes (
    .clk        (clk),
    .enable     (issue_gps_q),
    .write      (issue_write_q),
    .address    (issue_address_q),
    .write_data (code_access_data[127:0]),
    .read_data  (gps_read)
  );

  trk_mem_sp256 u_data_codes (
    .clk        (clk),
    .enable     (issue_data_q),
    .write      (issue_write_q),
    .address    (issue_address_q),
    .write_data (code_access_data),
    .read_data  (data_read)
  );

  trk_mem_sp256 u_pilot_codes (
    .clk        (clk),
    .enable     (issue_pilot_q),
    .write      (issue_write_q),
    .address    (issue_address_q),
    .write_data (code_access_data),
    .read_data  (pilot_read)
  );

  // READ, the cycle in which the memory outputs are valid
  logic                  read_refill_q;
  logic                  read_window_q;
  logic                  read_host_q;
  logic [LANES-1:0]      read_lane_q;
  logic [LOCAL_BITS-1:0] read_channel_q;
  logic                  read_half_q;
  logic                  read_run_q;
  logic                  read_system_q;
  logic [3:0]            read_field_q;
  logic                  read_second_q;
  logic [1:0]            read_memory_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_refill_q <= 1'b0;
      read_window_q <= 1'b0;
      read_host_q   <= 1'b0;
      read_lane_q   <= '0;
    end else begin
      read_refill_q <= |issue_lane_q;
      read_window_q <= issue_window_q;
      read_host_q   <= issue_host_q;
      read_lane_q   <= issue_lane_q;
    end
  end

  always_ff @(posedge clk) begin
    read_channel_q <= issue_channel_q;
    read_half_q    <= issue_half_q;
    read_run_q     <= issue_run_q;
    read_system_q  <= issue_system_q;
    read_field_q   <= issue_field_q;
    read_second_q  <= issue_second_q;
    read_memory_q  <= {issue_pilot_q, issue_data_q};
  end

  // FIELD SELECT
  logic [15:0] chips_data;
  logic [15:0] chips_pilot;

  always_comb begin
    if (read_system_q) begin
      chips_data  = data_read[16 * read_field_q +: 16];
      chips_pilot = pilot_read[16 * read_field_q +: 16];
    end else begin
      chips_data  = gps_read[16 * read_field_q[2:0] +: 16];
      chips_pilot = '0;
    end
  end

  // FILL OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= read_refill_q ? read_lane_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    fill_channel <= read_channel_q;
    fill_half    <= read_half_q;
    fill_run     <= read_run_q;
    fill_data    <= chips_data;
    fill_pilot   <= chips_pilot;
  end

  // WINDOW STATE
  // Block b lands in half b mod 2 and block b + 1 in the other, data chips in
  // the low word and pilot chips in the high word. A GPS address uses the
  // low six bits of the block, so block 63 + 1 wraps to 0 there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_state_q <= WINDOW_IDLE;
      window_done    <= 1'b0;
    end else begin
      window_done <= 1'b0;
      case (window_state_q)
        WINDOW_IDLE: begin
          if (window_valid) window_state_q <= WINDOW_FIRST;
        end
        WINDOW_FIRST: begin
          if (window_issue) window_state_q <= WINDOW_SECOND;
        end
        WINDOW_SECOND: begin
          if (window_issue) window_state_q <= WINDOW_WAIT;
        end
        WINDOW_WAIT: begin
          if (read_window_q && read_second_q) begin
            window_state_q <= WINDOW_IDLE;
            window_done    <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (window_ready && window_valid) begin
      window_system_q <= window_system;
      window_prn_q    <= window_prn;
      window_block_q  <= window_block;
    end else if (window_issue) begin
      window_block_q <= window_block_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_window_q) begin
      if (read_half_q) begin
        window_data[31:16] <= chips_data;
        window_data[63:48] <= chips_pilot;
      end else begin
        window_data[15:0]  <= chips_data;
        window_data[47:32] <= chips_pilot;
      end
    end
  end

  // HOST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state_q <= HOST_IDLE;
    end else begin
      case (host_state_q)
        HOST_IDLE: begin
          if (code_access_valid) host_state_q <= HOST_PENDING;
        end
        HOST_PENDING: begin
          if (host_issue) host_state_q <= HOST_BUSY;
        end
        HOST_BUSY: begin
          if (read_host_q) host_state_q <= HOST_RELEASE;
        end
        HOST_RELEASE: begin
          if (!code_access_valid) host_state_q <= HOST_IDLE;
        end
      endcase
    end
  end

  // The read data go out unregistered with done, to save 256 registers. The
  // host takes them in that cycle, before the next refill changes them.
  assign code_access_done = read_host_q;

  always_comb begin
    case (read_memory_q)
      2'b01:   code_access_read_data = data_read;
      2'b10:   code_access_read_data = pilot_read;
      default: code_access_read_data = {128'b0, gps_read};
    endcase
  end

endmodule

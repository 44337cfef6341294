// Refill requests of the engines, sent one a cycle on the code request port.
module trk_lane_refill
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ENGINES AT THE END OF A SLOT
  input  logic                      slot_done,
  input  logic [ENGINES-1:0]        refill_valid,
  input  logic [ENGINES-1:0][7:0]   refill_block,
  input  logic [ENGINES-1:0]        context_system,   // from the finished context
  input  logic [ENGINES-1:0][5:0]   context_prn,
  input  logic [ENGINES-1:0][2:0]   slot,
  input  logic [ENGINES-1:0]        slot_keep,
  input  logic [ENGINES-1:0]        slot_run,

  // CODE REQUEST PORT
  output logic                      code_req_valid,
  output logic [LOCAL_BITS-1:0]     code_req_channel,
  output logic [7:0]                code_req_block,
  output logic                      code_req_system,
  output logic [5:0]                code_req_prn,
  output logic                      code_req_run
);

  // HELD REQUESTS
  // At most one per engine and slot, so each engine holds one.
  logic [ENGINES-1:0]                 pending_q;
  logic [ENGINES-1:0][LOCAL_BITS-1:0] channel_q;
  logic [ENGINES-1:0][7:0]            block_q;
  logic [ENGINES-1:0]                 system_q;
  logic [ENGINES-1:0][5:0]            prn_q;
  logic [ENGINES-1:0]                 run_q;
  logic [ENGINES-1:0]                 request;
  logic [ENGINES-1:0]                 sent;

  assign request = {ENGINES{slot_done}} & refill_valid & slot_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~sent) | request;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_request
    always_ff @(posedge clk) begin
      if (request[e]) begin
        channel_q[e] <= {ENGINE_BITS'(e), slot[e]};
        block_q[e] <= refill_block[e];
        system_q[e] <= context_system[e];
        prn_q[e] <= context_prn[e];
        run_q[e] <= slot_run[e];
      end
    end
  end

  // PORT
  // The lowest engine with a request goes first.
  always_comb begin
    sent = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (pending_q[e]) begin
        sent = '0;
        sent[e] = 1'b1;
      end
    end
  end

  logic                  valid_q;
  logic [LOCAL_BITS-1:0] req_channel_q;
  logic [7:0]            req_block_q;
  logic                  req_system_q;
  logic [5:0]            req_prn_q;
  logic                  req_run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= |pending_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (sent[e]) begin
        req_channel_q <= channel_q[e];
        req_block_q <= block_q[e];
        req_system_q <= system_q[e];
        req_prn_q <= prn_q[e];
        req_run_q <= run_q[e];
      end
    end
  end

  assign code_req_valid = valid_q;
  assign code_req_channel = req_channel_q;
  assign code_req_block = req_block_q;
  assign code_req_system = req_system_q;
  assign code_req_prn = req_prn_q;
  assign code_req_run = req_run_q;

endmodule

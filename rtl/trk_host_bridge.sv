// Register bridge from hclk to core_clk with a request and acknowledge handshake.
module trk_host_bridge import trk_pkg::*; (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,

  // HCLK SIDE
  input  logic        request,               // level, held until the acknowledge is seen
  input  logic        request_write,
  input  logic [13:0] request_address,       // word address, byte address [15:2]
  input  logic [31:0] request_write_data,
  output logic        acknowledge_sync,
  output logic        core_ready_sync,
  output logic [31:0] response_read_data,    // held while the acknowledge is up

  // CORE REGISTERS
  output logic        access_valid,          // one-cycle pulse
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,           // one-cycle pulse
  input  logic [31:0] access_read_data       // held from access_done until the next access
);

  // The ready bit stays low for this many cycles after the core reset, so
  // that hclk sees it fall however short the reset is, and drops a request
  // that it has ended with ERROR before the core side can serve it.
  localparam int READY_DELAY = 32;

  typedef enum logic [2:0] {
    DRAIN,                                   // wait for a request left over from before the reset to fall
    IDLE,
    BUSY,
    ABANDONED,                               // request dropped by hresetn, access still running
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state_q;
  logic [$clog2(READY_DELAY)-1:0] ready_count_q;
  logic        core_ready_q;
  logic        acknowledge_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [13:0] access_address_q;
  logic [31:0] access_write_data_q;

  logic        request_sync;
  logic        start;

  // SYNCHRONIZERS
  trk_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The hclk side keeps following the acknowledge and the ready bit through
  // hresetn. A transfer in the first cycle after hresetn then sees the core's
  // real state, and a new request waits for an old acknowledge to fall.
  trk_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  trk_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready_q),
    .q     (core_ready_sync)
  );

  // CORE READY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_count_q <= '0;
      core_ready_q <= 1'b0;
    end else if (!core_ready_q) begin
      ready_count_q <= ready_count_q + 1'b1;
      core_ready_q <= (ready_count_q == $bits(ready_count_q)'(READY_DELAY - 1));
    end
  end

  // HANDSHAKE
  // A request still up when the core leaves reset belongs to an access that
  // hclk has already ended with ERROR, so it is never served.
  assign start = (state_q == IDLE) && request_sync && core_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= DRAIN;
      acknowledge_q <= 1'b0;
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= start;
      case (state_q)
        DRAIN: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state_q <= BUSY;
          end
        end
        // A request that falls before its access is done was dropped by
        // hresetn. Its access completes without an acknowledge, which would
        // otherwise answer the next request from the hclk side.
        BUSY: begin
          if (access_done) begin
            state_q <= request_sync ? ACKNOWLEDGE : IDLE;
            acknowledge_q <= request_sync;
          end else if (!request_sync) begin
            state_q <= ABANDONED;
          end
        end
        ABANDONED: begin
          if (access_done) begin
            state_q <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
        default: begin
          state_q <= DRAIN;
          acknowledge_q <= 1'b0;
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  // The hclk side holds these stable while the request is up.
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_write_q <= request_write;
      access_address_q <= request_address;
      access_write_data_q <= request_write_data;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_write_data = access_write_data_q;
  assign response_read_data = access_read_data;

endmodule

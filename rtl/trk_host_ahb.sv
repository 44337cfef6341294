// AHB-Lite slave on hclk with the hclk side of the register bridge.
module trk_host_ahb import trk_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // BRIDGE
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,            // synchronized
  input  logic        core_ready,             // synchronized
  input  logic [31:0] response_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4754_5202;
  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_BRIDGE = 14'h0001;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    PENDING,                                  // core-side data phase, request not yet raised
    WAITING                                   // request up, waiting for the acknowledge
  } ahb_state_t;

  ahb_state_t  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        request_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] write_data_q;

  logic        take;
  logic        size_error;
  logic        core_side;
  logic [13:0] address;
  logic [31:0] local_read_data;

  // ADDRESS PHASE
  assign address = ahb_haddr[15:2];
  assign take = rst_n && ahb_hsel && ahb_hready && hreadyout_q
                && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign size_error = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
  assign core_side = (ahb_haddr[15:8] != 8'd0);

  always_comb begin
    case (address)
      ADDRESS_ID: local_read_data = ID_VALUE;
      ADDRESS_BRIDGE: local_read_data = {31'd0, core_ready};
      default: local_read_data = '0;
    endcase
  end

  // TRANSFER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE, ERROR_SECOND: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (take) begin
            if (size_error) begin
              state_q <= ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (core_side) begin
              state_q <= PENDING;
              hreadyout_q <= 1'b0;
            end else if (!ahb_hwrite) begin
              hrdata_q <= local_read_data;
            end
          end
        end

        ERROR_FIRST: begin
          state_q <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end

        // The write data are valid from the first data phase cycle on.
        PENDING: begin
          if (!core_ready) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!acknowledge) begin
            state_q <= WAITING;
            request_q <= 1'b1;
          end
        end

        // A core reset ends the access with ERROR, even if its acknowledge
        // arrives in the same cycle.
        WAITING: begin
          if (!core_ready) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
            request_q <= 1'b0;
          end else if (acknowledge) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            request_q <= 1'b0;
            if (!write_q) begin
              hrdata_q <= response_read_data;
            end
          end
        end

        default: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      endcase
    end
  end

  // BRIDGE REQUEST DATA
  // Both loads happen only while the request is low.
  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= ahb_hwrite;
      address_q <= address;
    end
    if (state_q == PENDING) begin
      write_data_q <= ahb_hwdata;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_write_data = write_data_q;

endmodule

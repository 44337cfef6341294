// Host interfaces: AHB-Lite registers, register bridge, measurement queue and processor link.
module trk_host import trk_pkg::*; (
  // CLOCKS AND RESETS
  input  logic             core_clk,
  input  logic             core_rst_n,         // synchronized by the top
  input  logic             hclk,
  input  logic             hresetn,            // synchronous to hclk
  input  logic             scan_mode,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [15:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  // PROCESSOR LINK
  input  logic             nav_in_valid,
  input  logic [63:0]      nav_in_data,
  output logic             nav_in_ready,
  output logic             nav_out_valid,
  output logic [63:0]      nav_out_data,
  input  logic             nav_out_ready,

  // COMMAND WORDS
  output logic             cmd_word_valid,
  output logic [63:0]      cmd_word,
  input  logic             cmd_word_ready,

  // RECORDS
  input  logic             record_valid,
  input  logic [63:0]      record_a,
  input  logic [63:0]      record_b,

  // CONFIGURATION
  output logic             loop_open,
  output logic [15:0]      fallback_threshold,
  output logic [7:0]       gamma,
  output logic [7:0]       kappa,
  output logic [31:0]      pll_gps,
  output logic [31:0]      pll_gal,
  output logic [31:0]      dll_gps,
  output logic [31:0]      dll_gal,

  // STATUS EVENTS
  input  logic [3:0]       lanes_joined,
  input  logic [3:0]       lanes_up,
  input  logic             alignment_open,
  input  logic             command_error,
  input  logic [3:0]       error_epoch,
  input  logic [3:0]       error_overflow,
  input  logic [3:0]       error_dropped,
  input  logic [3:0]       error_overrun,
  input  logic             discarded,
  input  logic [3:0]       epoch_write,
  input  logic [3:0]       block_done,
  input  logic [3:0][9:0]  block_cycles,

  // CODE MEMORY ACCESS
  output logic             code_access_valid,
  output logic             code_access_write,
  output logic [1:0]       code_access_memory,
  output logic [7:0]       code_access_address,
  output logic [255:0]     code_access_data,
  input  logic             code_access_done,
  input  logic [255:0]     code_access_read_data
);

  logic        ahb_clk;
  logic        ahb_rst_n;

  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [31:0] response_read_data;

  logic        access_valid;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  logic        record_lost;
  logic        queue_valid;
  logic [63:0] queue_data;
  logic        queue_ready;

  // HCLK TREE AND RESET
  trk_clock_mux u_hclk_mux (
    .functional_clk (hclk),
    .test_clk       (core_clk),
    .scan_mode      (scan_mode),
    .clk            (ahb_clk)
  );

  // hresetn needs no synchronizer, because AHB-Lite releases it in step with
  // hclk. scan_mode holds it released during shift.
  assign ahb_rst_n = hresetn | scan_mode;

  // AHB-LITE SLAVE
  trk_host_ahb u_ahb (
    .clk                (ahb_clk),
    .rst_n              (ahb_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge_sync),
    .core_ready         (core_ready_sync),
    .response_read_data (response_read_data)
  );

  // REGISTER BRIDGE
  trk_host_bridge u_bridge (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .hclk               (ahb_clk),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_sync   (acknowledge_sync),
    .core_ready_sync    (core_ready_sync),
    .response_read_data (response_read_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  // CORE REGISTERS
  trk_host_registers u_registers (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
    .loop_open             (loop_open),
    .fallback_threshold    (fallback_threshold),
    .gamma                 (gamma),
    .kappa                 (kappa),
    .pll_gps               (pll_gps),
    .pll_gal               (pll_gal),
    .dll_gps               (dll_gps),
    .dll_gal               (dll_gal),
    .lanes_joined          (lanes_joined),
    .lanes_up              (lanes_up),
    .alignment_open        (alignment_open),
    .command_error         (command_error),
    .error_epoch           (error_epoch),
    .error_overflow        (error_overflow),
    .error_dropped         (error_dropped),
    .error_overrun         (error_overrun),
    .discarded             (discarded),
    .record_lost           (record_lost),
    .epoch_write           (epoch_write),
    .block_done            (block_done),
    .block_cycles          (block_cycles),
    .code_access_valid     (code_access_valid),
    .code_access_write     (code_access_write),
    .code_access_memory    (code_access_memory),
    .code_access_address   (code_access_address),
    .code_access_data      (code_access_data),
    .code_access_done      (code_access_done),
    .code_access_read_data (code_access_read_data)
  );

  // MEASUREMENT QUEUE AND LINK OUT
  trk_host_queue u_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .record_valid (record_valid),
    .record_a     (record_a),
    .record_b     (record_b),
    .record_lost  (record_lost),
    .out_valid    (queue_valid),
    .out_data     (queue_data),
    .out_ready    (queue_ready)
  );

  trk_host_skid #(.WIDTH(64)) u_nav_out_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (queue_valid),
    .in_data   (queue_data),
    .in_ready  (queue_ready),
    .out_valid (nav_out_valid),
    .out_data  (nav_out_data),
    .out_ready (nav_out_ready)
  );

  // LINK IN
  trk_host_skid #(.WIDTH(64)) u_nav_in_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (nav_in_valid),
    .in_data   (nav_in_data),
    .in_ready  (nav_in_ready),
    .out_valid (cmd_word_valid),
    .out_data  (cmd_word),
    .out_ready (cmd_word_ready)
  );

endmodule

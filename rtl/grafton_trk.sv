// Tracking channel bank: four lane partitions, loop engine, code memories and host interfaces.
module grafton_trk
  import trk_pkg::*;
(
  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // LANES
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [15:0] lane_data0,
  input  logic [15:0] lane_data1,
  input  logic [15:0] lane_data2,
  input  logic [15:0] lane_data3,
  input  logic        lane_epoch0,
  input  logic        lane_epoch1,
  input  logic        lane_epoch2,
  input  logic        lane_epoch3,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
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

  // PROCESSOR LINK
  input  logic        nav_in_valid,
  input  logic [63:0] nav_in_data,
  output logic        nav_in_ready,
  output logic        nav_out_valid,
  output logic [63:0] nav_out_data,
  input  logic        nav_out_ready,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

endmodule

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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0] scan_in,                   // chains 16 to 18 are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0] scan_out
);

  // SIZE
  if (ENGINES < 3 || ENGINES > 5) begin : g_engines_checked
    $error("ENGINES is %0d; 3 to 5 are supported", ENGINES);
  end

  localparam int DUMP_BITS    = LOCAL_BITS + 101; // beat, data, channel, run, invalid, system
  localparam int REQUEST_BITS = LOCAL_BITS + 16;  // channel, block, system, PRN, run
  localparam int UPDATE_BITS  = LOCAL_BITS + 70;  // kind, channel, word, run, data
  localparam int FILL_BITS    = LOCAL_BITS + 34;  // channel, half, run, data, pilot

  // CORE RESET
  // One register stage toward each partition and one for the top, so that
  // every part of the core leaves reset in the same cycle.
  logic                   core_rst_sync_n;
  logic [LANES-1:0]       lane_core_rst_n_q;
  logic                   top_rst_n_q;

  trk_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    lane_core_rst_n_q <= {LANES{core_rst_sync_n}};
    top_rst_n_q       <= core_rst_sync_n;
  end

  // PARTITION PORTS
  logic [LANES-1:0]        dsk_ready;
  logic [LANES-1:0]        dsk_epoch;
  logic [LANES-1:0][5:0]   dsk_level;
  logic [LANES-1:0]        dsk_up;
  logic [LANES-1:0]        dsk_pop;
  logic [LANES-1:0]        dsk_take;
  logic [LANES-1:0]        dsk_join;

  logic [LANES-1:0]                 dump_valid;
  logic [LANES-1:0][1:0]            dump_beat;
  logic [LANES-1:0][95:0]           dump_data;
  logic [LANES-1:0][LOCAL_BITS-1:0] dump_channel;
  logic [LANES-1:0]                 dump_run;
  logic [LANES-1:0]                 dump_invalid;
  logic [LANES-1:0]                 dump_system;
  logic [LANES-1:0]                 dump_credit;

  logic [LANES-1:0]                 upd_valid;
  logic [LANES-1:0][1:0]            upd_kind;
  logic [LANES-1:0][LOCAL_BITS-1:0] upd_channel;
  logic [LANES-1:0][2:0]            upd_word;
  logic [LANES-1:0]                 upd_run;
  logic [LANES-1:0][63:0]           upd_data;

  logic [LANES-1:0]                 code_req_valid;
  logic [LANES-1:0][LOCAL_BITS-1:0] code_req_channel;
  logic [LANES-1:0][7:0]            code_req_block;
  logic [LANES-1:0]                 code_req_system;
  logic [LANES-1:0][5:0]            code_req_prn;
  logic [LANES-1:0]                 code_req_run;
  logic [LANES-1:0]                 code_fill_valid;
  logic [LANES-1:0][LOCAL_BITS-1:0] code_fill_channel;
  logic [LANES-1:0]                 code_fill_half;
  logic [LANES-1:0]                 code_fill_run;
  logic [LANES-1:0][15:0]           code_fill_data;
  logic [LANES-1:0][15:0]           code_fill_pilot;

  logic [LANES-1:0]        sts_epoch;
  logic [LANES-1:0]        sts_block_done;
  logic [LANES-1:0][9:0]   sts_block_cycles;
  logic [LANES-1:0]        sts_overrun;

  // LANE PARTITIONS
  trk_lane u_lane0 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_core_rst_n_q[0]),
    .lane_clk          (lane_clk0),
    .lane_rst_n        (lane_rst_n0),
    .lane_data         (lane_data0),
    .lane_epoch        (lane_epoch0),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .dsk_ready         (dsk_ready[0]),
    .dsk_epoch         (dsk_epoch[0]),
    .dsk_level         (dsk_level[0]),
    .dsk_up            (dsk_up[0]),
    .dsk_pop           (dsk_pop[0]),
    .dsk_take          (dsk_take[0]),
    .dsk_join          (dsk_join[0]),
    .dump_valid        (dump_valid[0]),
    .dump_beat         (dump_beat[0]),
    .dump_data         (dump_data[0]),
    .dump_channel      (dump_channel[0]),
    .dump_run          (dump_run[0]),
    .dump_invalid      (dump_invalid[0]),
    .dump_system       (dump_system[0]),
    .dump_credit       (dump_credit[0]),
    .upd_valid         (upd_valid[0]),
    .upd_kind          (upd_kind[0]),
    .upd_channel       (upd_channel[0]),
    .upd_word          (upd_word[0]),
    .upd_run           (upd_run[0]),
    .upd_data          (upd_data[0]),
    .code_req_valid    (code_req_valid[0]),
    .code_req_channel  (code_req_channel[0]),
    .code_req_block    (code_req_block[0]),
    .code_req_system   (code_req_system[0]),
    .code_req_prn      (code_req_prn[0]),
    .code_req_run      (code_req_run[0]),
    .code_fill_valid   (code_fill_valid[0]),
    .code_fill_channel (code_fill_channel[0]),
    .code_fill_half    (code_fill_half[0]),
    .code_fill_run     (code_fill_run[0]),
    .code_fill_data    (code_fill_data[0]),
    .code_fill_pilot   (code_fill_pilot[0]),
    .sts_epoch         (sts_epoch[0]),
    .sts_block_done    (sts_block_done[0]),
    .sts_block_cycles  (sts_block_cycles[0]),
    .sts_overrun       (sts_overrun[0])
  );

  trk_lane u_lane1 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_core_rst_n_q[1]),
    .lane_clk          (lane_clk1),
    .lane_rst_n        (lane_rst_n1),
    .lane_data         (lane_data1),
    .lane_epoch        (lane_epoch1),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .dsk_ready         (dsk_ready[1]),
    .dsk_epoch         (dsk_epoch[1]),
    .dsk_level         (dsk_level[1]),
    .dsk_up            (dsk_up[1]),
    .dsk_pop           (dsk_pop[1]),
    .dsk_take          (dsk_take[1]),
    .dsk_join          (dsk_join[1]),
    .dump_valid        (dump_valid[1]),
    .dump_beat         (dump_beat[1]),
    .dump_data         (dump_data[1]),
    .dump_channel      (dump_channel[1]),
    .dump_run          (dump_run[1]),
    .dump_invalid      (dump_invalid[1]),
    .dump_system       (dump_system[1]),
    .dump_credit       (dump_credit[1]),
    .upd_valid         (upd_valid[1]),
    .upd_kind          (upd_kind[1]),
    .upd_channel       (upd_channel[1]),
    .upd_word          (upd_word[1]),
    .upd_run           (upd_run[1]),
    .upd_data          (upd_data[1]),
    .code_req_valid    (code_req_valid[1]),
    .code_req_channel  (code_req_channel[1]),
    .code_req_block    (code_req_block[1]),
    .code_req_system   (code_req_system[1]),
    .code_req_prn      (code_req_prn[1]),
    .code_req_run      (code_req_run[1]),
    .code_fill_valid   (code_fill_valid[1]),
    .code_fill_channel (code_fill_channel[1]),
    .code_fill_half    (code_fill_half[1]),
    .code_fill_run     (code_fill_run[1]),
    .code_fill_data    (code_fill_data[1]),
    .code_fill_pilot   (code_fill_pilot[1]),
    .sts_epoch         (sts_epoch[1]),
    .sts_block_done    (sts_block_done[1]),
    .sts_block_cycles  (sts_block_cycles[1]),
    .sts_overrun       (sts_overrun[1])
  );

  trk_lane u_lane2 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_core_rst_n_q[2]),
    .lane_clk          (lane_clk2),
    .lane_rst_n        (lane_rst_n2),
    .lane_data         (lane_data2),
    .lane_epoch        (lane_epoch2),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .dsk_ready         (dsk_ready[2]),
    .dsk_epoch         (dsk_epoch[2]),
    .dsk_level         (dsk_level[2]),
    .dsk_up            (dsk_up[2]),
    .dsk_pop           (dsk_pop[2]),
    .dsk_take          (dsk_take[2]),
    .dsk_join          (dsk_join[2]),
    .dump_valid        (dump_valid[2]),
    .dump_beat         (dump_beat[2]),
    .dump_data         (dump_data[2]),
    .dump_channel      (dump_channel[2]),
    .dump_run          (dump_run[2]),
    .dump_invalid      (dump_invalid[2]),
    .dump_system       (dump_system[2]),
    .dump_credit       (dump_credit[2]),
    .upd_valid         (upd_valid[2]),
    .upd_kind          (upd_kind[2]),
    .upd_channel       (upd_channel[2]),
    .upd_word          (upd_word[2]),
    .upd_run           (upd_run[2]),
    .upd_data          (upd_data[2]),
    .code_req_valid    (code_req_valid[2]),
    .code_req_channel  (code_req_channel[2]),
    .code_req_block    (code_req_block[2]),
    .code_req_system   (code_req_system[2]),
    .code_req_prn      (code_req_prn[2]),
    .code_req_run      (code_req_run[2]),
    .code_fill_valid   (code_fill_valid[2]),
    .code_fill_channel (code_fill_channel[2]),
    .code_fill_half    (code_fill_half[2]),
    .code_fill_run     (code_fill_run[2]),
    .code_fill_data    (code_fill_data[2]),
    .code_fill_pilot   (code_fill_pilot[2]),
    .sts_epoch         (sts_epoch[2]),
    .sts_block_done    (sts_block_done[2]),
    .sts_block_cycles  (sts_block_cycles[2]),
    .sts_overrun       (sts_overrun[2])
  );

  trk_lane u_lane3 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_core_rst_n_q[3]),
    .lane_clk          (lane_clk3),
    .lane_rst_n        (lane_rst_n3),
    .lane_data         (lane_data3),
    .lane_epoch        (lane_epoch3),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .dsk_ready         (dsk_ready[3]),
    .dsk_epoch         (dsk_epoch[3]),
    .dsk_level         (dsk_level[3]),
    .dsk_up            (dsk_up[3]),
    .dsk_pop           (dsk_pop[3]),
    .dsk_take          (dsk_take[3]),
    .dsk_join          (dsk_join[3]),
    .dump_valid        (dump_valid[3]),
    .dump_beat         (dump_beat[3]),
    .dump_data         (dump_data[3]),
    .dump_channel      (dump_channel[3]),
    .dump_run          (dump_run[3]),
    .dump_invalid      (dump_invalid[3]),
    .dump_system       (dump_system[3]),
    .dump_credit       (dump_credit[3]),
    .upd_valid         (upd_valid[3]),
    .upd_kind          (upd_kind[3]),
    .upd_channel       (upd_channel[3]),
    .upd_word          (upd_word[3]),
    .upd_run           (upd_run[3]),
    .upd_data          (upd_data[3]),
    .code_req_valid    (code_req_valid[3]),
    .code_req_channel  (code_req_channel[3]),
    .code_req_block    (code_req_block[3]),
    .code_req_system   (code_req_system[3]),
    .code_req_prn      (code_req_prn[3]),
    .code_req_run      (code_req_run[3]),
    .code_fill_valid   (code_fill_valid[3]),
    .code_fill_channel (code_fill_channel[3]),
    .code_fill_half    (code_fill_half[3]),
    .code_fill_run     (code_fill_run[3]),
    .code_fill_data    (code_fill_data[3]),
    .code_fill_pilot   (code_fill_pilot[3]),
    .sts_epoch         (sts_epoch[3]),
    .sts_block_done    (sts_block_done[3]),
    .sts_block_cycles  (sts_block_cycles[3]),
    .sts_overrun       (sts_overrun[3])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[18:16] = '0;

  // DESKEW
  // Status and pops cross the top in one cycle, without register stages.
  logic [LANES-1:0] lanes_joined;
  logic [LANES-1:0] lanes_up;
  logic             alignment_open;
  logic [LANES-1:0] error_epoch;
  logic [LANES-1:0] error_overflow;
  logic [LANES-1:0] error_dropped;

  trk_deskew u_deskew (
    .clk            (core_clk),
    .rst_n          (top_rst_n_q),
    .dsk_ready      (dsk_ready),
    .dsk_epoch      (dsk_epoch),
    .dsk_level      (dsk_level),
    .dsk_up         (dsk_up),
    .dsk_pop        (dsk_pop),
    .dsk_take       (dsk_take),
    .dsk_join       (dsk_join),
    .lanes_joined   (lanes_joined),
    .lanes_up       (lanes_up),
    .alignment_open (alignment_open),
    .error_epoch    (error_epoch),
    .error_overflow (error_overflow),
    .error_dropped  (error_dropped)
  );

  // PARTITION BUS STAGES
  // Each bus has one stage beside the partition (near) and one beside the
  // unit that uses it (far). The dump buses have only the near stage here,
  // because the dump arbiter's buffers take them straight into registers.
  logic [LANES-1:0]                 loop_dump_valid;
  logic [LANES-1:0][1:0]            loop_dump_beat;
  logic [LANES-1:0][95:0]           loop_dump_data;
  logic [LANES-1:0][LOCAL_BITS-1:0] loop_dump_channel;
  logic [LANES-1:0]                 loop_dump_run;
  logic [LANES-1:0]                 loop_dump_invalid;
  logic [LANES-1:0]                 loop_dump_system;
  logic [LANES-1:0]                 loop_dump_credit;

  logic [LANES-1:0]                 fetch_request_valid;
  logic [LANES-1:0][LOCAL_BITS-1:0] fetch_request_channel;
  logic [LANES-1:0][7:0]            fetch_request_block;
  logic [LANES-1:0]                 fetch_request_system;
  logic [LANES-1:0][5:0]            fetch_request_prn;
  logic [LANES-1:0]                 fetch_request_run;

  logic [LANES-1:0]       status_epoch;
  logic [LANES-1:0]       status_block_done;
  logic [LANES-1:0][9:0]  status_block_cycles;
  logic [LANES-1:0]       status_overrun;

  logic [LANES-1:0]                 merge_upd_valid;
  logic [LANES-1:0][1:0]            merge_upd_kind;
  logic [LANES-1:0][LOCAL_BITS-1:0] merge_upd_channel;
  logic [LANES-1:0][2:0]            merge_upd_word;
  logic [LANES-1:0]                 merge_upd_run;
  logic [LANES-1:0][63:0]           merge_upd_data;
  logic [LANES-1:0]                 merge_fill_valid;
  logic [LANES-1:0][LOCAL_BITS-1:0] merge_fill_channel;
  logic [LANES-1:0]                 merge_fill_half;
  logic [LANES-1:0]                 merge_fill_run;
  logic [LANES-1:0][15:0]           merge_fill_data;
  logic [LANES-1:0][15:0]           merge_fill_pilot;

  logic [LANES-1:0]       credit_far_q;
  logic [LANES-1:0]       credit_near_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stage

    // dumps
    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(DUMP_BITS)) u_dump_near (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (dump_valid[lane]),
      .data_d    ({dump_beat[lane], dump_data[lane], dump_channel[lane],
                   dump_run[lane], dump_invalid[lane], dump_system[lane]}),
      .control_q (loop_dump_valid[lane]),
      .data_q    ({loop_dump_beat[lane], loop_dump_data[lane], loop_dump_channel[lane],
                   loop_dump_run[lane], loop_dump_invalid[lane], loop_dump_system[lane]})
    );

    // refill requests
    logic                    request_near_valid;
    logic [REQUEST_BITS-1:0] request_near;

    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(REQUEST_BITS)) u_request_near (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (code_req_valid[lane]),
      .data_d    ({code_req_channel[lane], code_req_block[lane], code_req_system[lane],
                   code_req_prn[lane], code_req_run[lane]}),
      .control_q (request_near_valid),
      .data_q    (request_near)
    );

    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(REQUEST_BITS)) u_request_far (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (request_near_valid),
      .data_d    (request_near),
      .control_q (fetch_request_valid[lane]),
      .data_q    ({fetch_request_channel[lane], fetch_request_block[lane], fetch_request_system[lane],
                   fetch_request_prn[lane], fetch_request_run[lane]})
    );

    // status
    logic [2:0] status_near_pulses;
    logic [9:0] status_near_cycles;

    trk_top_stage #(.CONTROL_WIDTH(3), .DATA_WIDTH(10)) u_status_near (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d ({sts_epoch[lane], sts_block_done[lane], sts_overrun[lane]}),
      .data_d    (sts_block_cycles[lane]),
      .control_q (status_near_pulses),
      .data_q    (status_near_cycles)
    );

    trk_top_stage #(.CONTROL_WIDTH(3), .DATA_WIDTH(10)) u_status_far (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (status_near_pulses),
      .data_d    (status_near_cycles),
      .control_q ({status_epoch[lane], status_block_done[lane], status_overrun[lane]}),
      .data_q    (status_block_cycles[lane])
    );

    // context writes and updates
    logic                   update_far_valid;
    logic [UPDATE_BITS-1:0] update_far;

    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(UPDATE_BITS)) u_update_far (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (merge_upd_valid[lane]),
      .data_d    ({merge_upd_kind[lane], merge_upd_channel[lane], merge_upd_word[lane],
                   merge_upd_run[lane], merge_upd_data[lane]}),
      .control_q (update_far_valid),
      .data_q    (update_far)
    );

    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(UPDATE_BITS)) u_update_near (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (update_far_valid),
      .data_d    (update_far),
      .control_q (upd_valid[lane]),
      .data_q    ({upd_kind[lane], upd_channel[lane], upd_word[lane], upd_run[lane], upd_data[lane]})
    );

    // code fills
    logic                 fill_far_valid;
    logic [FILL_BITS-1:0] fill_far;

    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(FILL_BITS)) u_fill_far (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (merge_fill_valid[lane]),
      .data_d    ({merge_fill_channel[lane], merge_fill_half[lane], merge_fill_run[lane],
                   merge_fill_data[lane], merge_fill_pilot[lane]}),
      .control_q (fill_far_valid),
      .data_q    (fill_far)
    );

    trk_top_stage #(.CONTROL_WIDTH(1), .DATA_WIDTH(FILL_BITS)) u_fill_near (
      .clk       (core_clk),
      .rst_n     (top_rst_n_q),
      .control_d (fill_far_valid),
      .data_d    (fill_far),
      .control_q (code_fill_valid[lane]),
      .data_q    ({code_fill_channel[lane], code_fill_half[lane], code_fill_run[lane],
                   code_fill_data[lane], code_fill_pilot[lane]})
    );
  end

  // dump credits
  always_ff @(posedge core_clk) begin
    if (!top_rst_n_q) begin
      credit_far_q  <= '0;
      credit_near_q <= '0;
    end else begin
      credit_far_q  <= loop_dump_credit;
      credit_near_q <= credit_far_q;
    end
  end

  assign dump_credit = credit_near_q;

  // HOST INTERFACES
  logic         cmd_word_valid;
  logic [63:0]  cmd_word;
  logic         cmd_word_ready;
  logic         record_valid;
  logic [63:0]  record_a;
  logic [63:0]  record_b;
  logic         loop_open;
  logic [15:0]  fallback_threshold;
  logic [7:0]   gamma;
  logic [7:0]   kappa;
  logic [31:0]  pll_gps;
  logic [31:0]  pll_gal;
  logic [31:0]  dll_gps;
  logic [31:0]  dll_gal;
  logic         command_error;
  logic         discarded;
  logic         code_access_valid;
  logic         code_access_write;
  logic [1:0]   code_access_memory;
  logic [7:0]   code_access_address;
  logic [255:0] code_access_data;
  logic         code_access_done;
  logic [255:0] code_access_read_data;

  trk_host u_host (
    .core_clk              (core_clk),
    .core_rst_n            (top_rst_n_q),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_mode             (scan_mode),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .nav_in_valid          (nav_in_valid),
    .nav_in_data           (nav_in_data),
    .nav_in_ready          (nav_in_ready),
    .nav_out_valid         (nav_out_valid),
    .nav_out_data          (nav_out_data),
    .nav_out_ready         (nav_out_ready),
    .cmd_word_valid        (cmd_word_valid),
    .cmd_word              (cmd_word),
    .cmd_word_ready        (cmd_word_ready),
    .record_valid          (record_valid),
    .record_a              (record_a),
    .record_b              (record_b),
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
    .error_overrun         (status_overrun),
    .discarded             (discarded),
    .epoch_write           (status_epoch),
    .block_done            (status_block_done),
    .block_cycles          (status_block_cycles),
    .code_access_valid     (code_access_valid),
    .code_access_write     (code_access_write),
    .code_access_memory    (code_access_memory),
    .code_access_address   (code_access_address),
    .code_access_data      (code_access_data),
    .code_access_done      (code_access_done),
    .code_access_read_data (code_access_read_data)
  );

  // COMMAND UNIT
  logic                    cmd_valid;
  logic                    cmd_ready;
  logic [1:0]              cmd_kind;
  logic [CHANNEL_BITS-1:0] cmd_channel;
  logic                    cmd_system;
  logic                    cmd_run;
  logic [31:0]             cmd_carrier_freq;
  logic [31:0]             cmd_code_freq;
  logic [4:0]              cmd_secondary;
  logic                    window_valid;
  logic                    window_ready;
  logic                    window_system;
  logic [5:0]              window_prn;
  logic [7:0]              window_block;
  logic                    window_done;
  logic [63:0]             window_data;
  logic                    write_valid;
  logic [LANE_BITS-1:0]    write_lane;
  logic                    write_last;
  logic [1:0]              write_kind;
  logic [LOCAL_BITS-1:0]   write_channel;
  logic [2:0]              write_word;
  logic                    write_run;
  logic [63:0]             write_data;
  logic [LANES-1:0]        write_ready;

  trk_command u_command (
    .clk              (core_clk),
    .rst_n            (top_rst_n_q),
    .cmd_word_valid   (cmd_word_valid),
    .cmd_word         (cmd_word),
    .cmd_word_ready   (cmd_word_ready),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_channel      (cmd_channel),
    .cmd_system       (cmd_system),
    .cmd_run          (cmd_run),
    .cmd_carrier_freq (cmd_carrier_freq),
    .cmd_code_freq    (cmd_code_freq),
    .cmd_secondary    (cmd_secondary),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_system    (window_system),
    .window_prn       (window_prn),
    .window_block     (window_block),
    .window_done      (window_done),
    .window_data      (window_data),
    .write_valid      (write_valid),
    .write_lane       (write_lane),
    .write_last       (write_last),
    .write_kind       (write_kind),
    .write_channel    (write_channel),
    .write_word       (write_word),
    .write_run        (write_run),
    .write_data       (write_data),
    .write_ready      (write_ready),
    .command_error    (command_error)
  );

  // LOOP ENGINE
  logic                    loop_upd_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [CHANNEL_BITS-1:0] loop_upd_channel;     // bit 7 is unused below five engines
  // verilator lint_on UNUSEDSIGNAL
  logic                    loop_upd_run;
  logic [63:0]             loop_upd_data;

  trk_loop u_loop (
    .clk                (core_clk),
    .rst_n              (top_rst_n_q),
    .dump_valid         (loop_dump_valid),
    .dump_beat          (loop_dump_beat),
    .dump_data          (loop_dump_data),
    .dump_channel       (loop_dump_channel),
    .dump_run           (loop_dump_run),
    .dump_invalid       (loop_dump_invalid),
    .dump_system        (loop_dump_system),
    .dump_credit        (loop_dump_credit),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_kind           (cmd_kind),
    .cmd_channel        (cmd_channel),
    .cmd_system         (cmd_system),
    .cmd_run            (cmd_run),
    .cmd_carrier_freq   (cmd_carrier_freq),
    .cmd_code_freq      (cmd_code_freq),
    .cmd_secondary      (cmd_secondary),
    .loop_open          (loop_open),
    .fallback_threshold (fallback_threshold),
    .gamma              (gamma),
    .kappa              (kappa),
    .pll_gps            (pll_gps),
    .pll_gal            (pll_gal),
    .dll_gps            (dll_gps),
    .dll_gal            (dll_gal),
    .upd_valid          (loop_upd_valid),
    .upd_channel        (loop_upd_channel),
    .upd_run            (loop_upd_run),
    .upd_data           (loop_upd_data),
    .record_valid       (record_valid),
    .record_a           (record_a),
    .record_b           (record_b),
    .discarded          (discarded)
  );

  // CODE FETCH
  logic [LANES-1:0]      fetch_fill_valid;
  logic [LOCAL_BITS-1:0] fetch_fill_channel;
  logic                  fetch_fill_half;
  logic                  fetch_fill_run;
  logic [15:0]           fetch_fill_data;
  logic [15:0]           fetch_fill_pilot;
  logic [LANES-1:0]      fetch_fill_credit;

  trk_code_fetch u_code_fetch (
    .clk                   (core_clk),
    .rst_n                 (top_rst_n_q),
    .request_valid         (fetch_request_valid),
    .request_channel       (fetch_request_channel),
    .request_block         (fetch_request_block),
    .request_system        (fetch_request_system),
    .request_prn           (fetch_request_prn),
    .request_run           (fetch_request_run),
    .fill_valid            (fetch_fill_valid),
    .fill_channel          (fetch_fill_channel),
    .fill_half             (fetch_fill_half),
    .fill_run              (fetch_fill_run),
    .fill_data             (fetch_fill_data),
    .fill_pilot            (fetch_fill_pilot),
    .fill_credit           (fetch_fill_credit),
    .window_valid          (window_valid),
    .window_ready          (window_ready),
    .window_system         (window_system),
    .window_prn            (window_prn),
    .window_block          (window_block),
    .window_done           (window_done),
    .window_data           (window_data),
    .code_access_valid     (code_access_valid),
    .code_access_write     (code_access_write),
    .code_access_memory    (code_access_memory),
    .code_access_address   (code_access_address),
    .code_access_data      (code_access_data),
    .code_access_done      (code_access_done),
    .code_access_read_data (code_access_read_data)
  );

  // OUTPUT MERGE PER PARTITION
  // Channel c is local channel c mod CHANNEL_STRIDE of partition c / CHANNEL_STRIDE.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_merge
    trk_top_merge u_merge (
      .clk               (core_clk),
      .rst_n             (top_rst_n_q),
      .update_valid      (loop_upd_valid && loop_upd_channel[NUMBER_BITS-1:LOCAL_BITS] == LANE_BITS'(lane)),
      .update_channel    (loop_upd_channel[LOCAL_BITS-1:0]),
      .update_run        (loop_upd_run),
      .update_data       (loop_upd_data),
      .command_valid     (write_valid && write_lane == LANE_BITS'(lane)),
      .command_last      (write_last),
      .command_kind      (write_kind),
      .command_channel   (write_channel),
      .command_word      (write_word),
      .command_run       (write_run),
      .command_data      (write_data),
      .command_ready     (write_ready[lane]),
      .fill_valid        (fetch_fill_valid[lane]),
      .fill_channel      (fetch_fill_channel),
      .fill_half         (fetch_fill_half),
      .fill_run          (fetch_fill_run),
      .fill_data         (fetch_fill_data),
      .fill_pilot        (fetch_fill_pilot),
      .fill_credit       (fetch_fill_credit[lane]),
      .upd_valid         (merge_upd_valid[lane]),
      .upd_kind          (merge_upd_kind[lane]),
      .upd_channel       (merge_upd_channel[lane]),
      .upd_word          (merge_upd_word[lane]),
      .upd_run           (merge_upd_run[lane]),
      .upd_data          (merge_upd_data[lane]),
      .code_fill_valid   (merge_fill_valid[lane]),
      .code_fill_channel (merge_fill_channel[lane]),
      .code_fill_half    (merge_fill_half[lane]),
      .code_fill_run     (merge_fill_run[lane]),
      .code_fill_data    (merge_fill_data[lane]),
      .code_fill_pilot   (merge_fill_pilot[lane])
    );
  end

endmodule

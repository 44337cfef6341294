// Logic that ECO 1 places in front of the changed registers' D inputs.
module eco1_rectify (
  // CORE SIDE
  input  logic [31:0] lost_records_qn,
  input  logic [31:0] discarded_dumps_qn,
  input  logic [9:0]  block_cycles_qn,
  input  logic [19:0] block_pair_qn,
  input  logic [31:0] write_data_qn,
  input  logic        valid_qn,
  input  logic        write_qn,
  input  logic [13:0] address_qn,
  input  logic        core_reset_qn,             // the top's registered core reset
  input  logic        lost_event_qn,
  input  logic        discarded_event_qn,
  input  logic [31:0] lost_records_d,
  input  logic [31:0] discarded_dumps_d,
  input  logic [9:0]  block_cycles_d,
  output logic [31:0] lost_records_next,
  output logic [31:0] discarded_dumps_next,
  output logic [9:0]  block_cycles_next,

  // AHB SIDE
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [15:0] ahb_haddr,
  input  logic [2:0]  state_qn,
  input  logic        hreadyout_qn,
  input  logic        ahb_reset_qn,
  input  logic [1:0]  hrdata_d,
  output logic [1:0]  hrdata_next,

  input  logic        scan_mode
);

  logic [31:0] lost_records;
  logic [31:0] discarded_dumps;
  logic [9:0]  block_cycles;
  logic [1:0][9:0] block_pair;
  logic [31:0] write_data;
  logic [13:0] address;
  logic        core_rst_n;
  logic        write_access;
  logic        lost_records_write;
  logic        discarded_dumps_write;
  logic        block_cycles_write;
  logic [31:0] count;
  logic        count_event;
  logic [32:0] difference;
  logic [31:0] remaining;
  logic        block_cycles_kept;
  logic        ahb_rst_n;
  logic        id_read;

  assign lost_records = ~lost_records_qn;
  assign discarded_dumps = ~discarded_dumps_qn;
  assign block_cycles = ~block_cycles_qn;
  assign block_pair = ~block_pair_qn;
  assign write_data = ~write_data_qn;
  assign address = ~address_qn;
  assign core_rst_n = !core_reset_qn;
  assign write_access = core_rst_n && !valid_qn && !write_qn;
  assign lost_records_write = write_access && (address == 14'h0049);
  assign discarded_dumps_write = write_access && (address == 14'h004A);
  assign block_cycles_write = write_access && (address == 14'h004B);

  // EVENT COUNTERS
  // One subtractor serves both counters, since a write reaches one of them.
  assign count = address[0] ? lost_records : discarded_dumps;
  assign count_event = address[0] ? !lost_event_qn : !discarded_event_qn;
  assign difference = {1'b0, count} - {1'b0, write_data};
  assign remaining = difference[32] ? 32'(count_event) : difference[31:0] + 32'(count_event);
  assign lost_records_next = lost_records_write ? remaining : lost_records_d;
  assign discarded_dumps_next = discarded_dumps_write ? remaining : discarded_dumps_d;

  // LONGEST RUN
  // Under a write, the released next value is the longest run of the pair.
  // The kept value stays if it exceeds the value written and no run of the
  // pair is longer.
  assign block_cycles_kept = block_cycles_write && ({22'd0, block_cycles} > write_data)
                             && !(block_pair[0] > block_cycles) && !(block_pair[1] > block_cycles);
  assign block_cycles_next = block_cycles_kept ? block_cycles : block_cycles_d;

  // ID
  // A read of ID loads the value's two low bits, which change from 01 to 10.
  assign ahb_rst_n = !ahb_reset_qn || scan_mode;
  assign id_read = ahb_rst_n && state_qn[0] && state_qn[2] && !hreadyout_qn && ahb_hsel && ahb_hready
                   && ahb_htrans[1] && !ahb_hwrite && (ahb_hsize == 3'd2) && (ahb_haddr == 16'd0);
  assign hrdata_next = {hrdata_d[1] || id_read, hrdata_d[0] && !id_read};

endmodule

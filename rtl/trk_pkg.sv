// Shared sizes, context layout and message codes of the tracking channel bank.
package trk_pkg;

  // SIZING
  // Synthesis and lint may set the engine count by a define. The layout is
  // built at the default alone, which the test generators read from here.
`ifdef TRK_ENGINES
  parameter int ENGINES = `TRK_ENGINES;
`else
  parameter int ENGINES = 3;                       // channel engines per partition, 3 to 5
`endif
  parameter int SLOTS = 8;                         // channels per engine
  parameter int LANES = 4;
  parameter int LANE_CHANNELS = ENGINES * SLOTS;   // channels per partition
  parameter int CHANNELS = LANES * LANE_CHANNELS;

  // CHANNEL NUMBERS
  // A channel number is {partition, local channel}, so the stride per
  // partition is the local channel count rounded up to a power of two.
  parameter int SLOT_BITS = $clog2(SLOTS);
  parameter int LOCAL_BITS = $clog2(LANE_CHANNELS);   // 5, or 6 at five engines
  parameter int ENGINE_BITS = LOCAL_BITS - SLOT_BITS; // engine field of a local channel
  parameter int LANE_BITS = $clog2(LANES);
  parameter int NUMBER_BITS = LANE_BITS + LOCAL_BITS; // channel number: 7 bits, or 8 at five engines
  parameter int CHANNEL_STRIDE = 1 << LOCAL_BITS;     // local channel c of partition p is channel p * stride + c
  parameter int CHANNEL_BITS = 8;                     // channel field of the records and the loop engine

  // LOOP STATE
  // Two words a channel at address {channel, word}, in memories of 256 words.
  parameter int STATE_MEMORIES = (2 * LANES * CHANNEL_STRIDE + 255) / 256;

  // BLOCK SCHEDULE
  parameter int BLOCK_SAMPLES = 64;
  parameter int SLOT_CYCLES = 68;
  parameter int BLOCK_CYCLES = SLOTS * SLOT_CYCLES; // 544
  parameter int RING_BLOCKS = 4;

  // LANE FIFO
  parameter int FIFO_DEPTH = 32;
  parameter int FIFO_PTR_BITS = 6;                 // one wrap bit above the 32-entry index
  parameter int DROP_LEVEL = 24;
  parameter int EPOCH_POPS = 81840;                // samples in one millisecond

  // CODES
  parameter int GPS_CHIPS = 1023;
  parameter int GAL_CHIPS = 4092;
  parameter int GPS_FILL_BLOCKS = 64;              // 16-chip fill blocks per GPS code
  parameter int GAL_FILL_BLOCKS = 256;
  parameter logic [24:0] CS25 = 25'b0011100000001010110110010; // E1-C secondary code, chip 0 first from the left

  // CONTEXT WORDS (8 x 64 bits per channel)
  parameter int CTX_PHASE = 0;                     // code phase [63:32], carrier phase [31:0]
  parameter int CTX_FREQ = 1;                      // code frequency [63:32], carrier frequency [31:0]
  parameter int CTX_CONTROL = 2;                   // accumulator bits [31:0] in [63:32], control in [31:0]
  parameter int CTX_WINDOW = 7;                    // pilot chips [63:32], data chips [31:0]

  // control field of word 2
  parameter int CTL_CHIP_LSB = 0;                  // [11:0] prompt chip number
  parameter int CTL_SYSTEM = 12;                   // 0 GPS, 1 Galileo
  parameter int CTL_BOC = 13;
  parameter int CTL_INVALID = 14;
  parameter int CTL_PRN_LSB = 15;                  // [20:15]
  parameter int CTL_SPACING_LSB = 21;              // [28:21] half early-late spacing, 1/256 chip
  parameter int CTL_STEPPED = 29;                  // the code NCO has stepped since the start
  parameter int CTL_CARRY = 30;                    // the last code step carried into the chip number

  // accumulator order in a dump and in words 2 to 6
  parameter int ACC_COUNT = 12;
  parameter int ACC_BITS = 24;
  typedef enum logic [3:0] {
    ACC_EDI = 4'd0, ACC_EDQ = 4'd1, ACC_PDI = 4'd2, ACC_PDQ = 4'd3,
    ACC_LDI = 4'd4, ACC_LDQ = 4'd5, ACC_EPI = 4'd6, ACC_EPQ = 4'd7,
    ACC_PPI = 4'd8, ACC_PPQ = 4'd9, ACC_LPI = 4'd10, ACC_LPQ = 4'd11
  } acc_index_t;

  // PARTITION MESSAGES
  parameter int DUMP_BEATS = 3;                    // four accumulators a beat
  parameter int DUMP_CREDITS = 1;
  typedef enum logic [1:0] {
    UPD_FREQ = 2'd0,                               // word 1, run-checked
    UPD_CONTEXT = 2'd1,                            // any word, start sequence
    UPD_CONTROL = 2'd2                             // enable and run flags
  } upd_kind_t;

  // PROCESSOR LINK COMMANDS
  typedef enum logic [3:0] {
    CMD_START = 4'd1,                              // three words
    CMD_STOP = 4'd2,
    CMD_SECONDARY = 4'd3
  } command_t;

endpackage

package dtl_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int PARTITIONS = 6;
  localparam int READINGS = 8;
  localparam int BEATS_PER_READ = 512;
  localparam int PIXELS_PER_PARTITION = 4096;

  // widths
  localparam int READING_W = 6;
  localparam int SUM_W = 21;
  localparam int RESULT_W = 16;
  localparam int BEAT_W = READINGS * READING_W;
  localparam int OUT_W = PARTITIONS * LANES * RESULT_W;
  localparam int CMD_W = 32;
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 64;
  localparam int PART_FLAG_W = 4;
  localparam int FLAG_W = 8;

  // scan
  localparam int SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS_PART = 8;

  // slot of one beat, in core cycles
  localparam int SLOT_CYCLES = READINGS / LANES;

  // pixel position in the slot, state word of a lane and calibration words
  // that a lane reads per beat
  localparam int PIXEL_W = $clog2(SLOT_CYCLES);
  localparam int STATE_WORD_W = $clog2(BEATS_PER_READ) + PIXEL_W - 1;
  localparam int CAL_BEAT_WORDS = SLOT_CYCLES / 4;

  // pop of a beat to the output beat with its last pixel
  localparam int LIN_LATENCY = 29;
  localparam int TOP_IN_LATENCY = 3;
  localparam int PART_LATENCY = LIN_LATENCY + 6 + SLOT_CYCLES;
  localparam int TOP_OUT_LATENCY = 2;
  localparam int LATENCY = TOP_IN_LATENCY + PART_LATENCY + TOP_OUT_LATENCY;

  // configuration kinds on cfg_addr[11:10]
  localparam logic [1:0] CFG_CAL = 2'd0;
  localparam logic [1:0] CFG_TRIM = 2'd1;
  localparam logic [1:0] CFG_TEMP = 2'd2;
  localparam logic [1:0] CFG_COMMIT = 2'd3;

  // command opcodes
  localparam logic [3:0] OP_CAL_WRITE = 4'd1;
  localparam logic [3:0] OP_TRIM_WRITE = 4'd2;
  localparam logic [3:0] OP_TEMP_WRITE = 4'd3;
  localparam logic [3:0] OP_COMMIT = 4'd4;

  // safety flag bits
  localparam int FLAG_STATE_PARITY = 0;
  localparam int FLAG_CAL_PARITY = 1;
  localparam int FLAG_RESIDUE = 2;
  localparam int FLAG_OVERRUN = 3;
  localparam int FLAG_CHANNEL = 4;
  localparam int FLAG_FRAMING = 5;
  localparam int FLAG_COMMAND = 6;
  localparam int FLAG_CLAMP = 7;

endpackage

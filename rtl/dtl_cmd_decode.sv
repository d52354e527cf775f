module dtl_cmd_decode
  import dtl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  cmd_clk,
  input  logic                  core_reset,
  input  logic                  core_sync_n,
  input  logic                  test_mode,
  input  logic                  sweep_busy,
  input  logic                  cmd_valid,
  input  logic [CMD_W-1:0]      cmd_data,
  output logic                  cmd_ready,
  input  logic                  op_ready,
  output logic                  op_valid,
  output logic                  op_offered,
  output logic [PARTITIONS-1:0] op_targets,
  output logic [CFG_ADDR_W-1:0] op_addr,
  output logic [CFG_DATA_W-1:0] op_data,
  output logic                  decode_busy,
  output logic                  malformed
);

  localparam int ENTRIES = 2;
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int PART_W = 3;
  localparam int WORD_ADDR_W = CFG_ADDR_W - 2;
  localparam int TEMP_W = 16;
  localparam logic [PART_W-1:0] PART_ALL = 3'd7;
  localparam logic [PART_W-1:0] PART_NONE = 3'd6;
  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_LOW = 2'd1;
  localparam logic [1:0] EXPECT_HIGH = 2'd2;

  logic                   write_sel_q;
  logic                   read_sel_q;
  logic [COUNT_W-1:0]     count_q;
  logic [COUNT_W-1:0]     count_kept;
  logic                   ready_q;
  logic                   accept;
  logic                   move;
  logic [3:0]             in_zero;
  logic [ENTRIES-1:0]     entry_load;
  logic [ENTRIES-1:0]     entry_clk;
  logic [CMD_W-1:0]       entry_word [ENTRIES];
  logic [3:0]             entry_zero [ENTRIES];

  logic [CMD_W-1:0]       word;
  logic [3:0]             zero;
  logic [3:0]             opcode;
  logic [PART_W-1:0]      part;
  logic                   is_cal;
  logic                   is_trim;
  logic                   is_temp;
  logic                   is_commit;
  logic                   unused_clear;
  logic [CFG_ADDR_W-1:0]  word_addr;

  logic                   head_valid_q;
  logic [CMD_W-1:0]       head_word_q;
  logic                   head_ok_q;
  logic                   head_short_q;
  logic                   head_temp_q;
  logic [PARTITIONS-1:0]  head_targets_q;
  logic [CFG_ADDR_W-1:0]  head_addr_q;

  logic                   take;
  logic                   at_header;
  logic                   long_op;
  logic [CFG_DATA_W-1:0]  header_data;
  logic [1:0]             expect_q;
  logic [PARTITIONS-1:0]  hold_targets_q;
  logic [CFG_ADDR_W-1:0]  hold_addr_q;
  logic [CMD_W-1:0]       low_q;

  // input buffer on the free-running clock. The late cmd_valid only selects
  // between precomputed counts.
  assign cmd_ready = ready_q;
  assign accept = cmd_valid & cmd_ready;
  assign count_kept = count_q - COUNT_W'(move);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
      write_sel_q <= 1'b0;
      read_sel_q <= 1'b0;
    end else begin
      count_q <= accept ? count_kept + 1'b1 : count_kept;
      write_sel_q <= write_sel_q ^ accept;
      read_sel_q <= read_sel_q ^ move;
    end
  end

  // cmd_ready leaves this flop at the pin. The reset synchronizer clears it
  // at the first edge that sees the assertion, and a word accepted before
  // that is dropped with the buffer by the core reset.
  always_ff @(posedge core_clk) begin
    ready_q <= core_sync_n & !sweep_busy & (accept ? count_kept < COUNT_W'(ENTRIES - 1) : count_kept < COUNT_W'(ENTRIES));
  end

  // unused header fields in the groups that the opcodes leave free, checked
  // for zero on the way in
  assign in_zero[3] = cmd_data[24:16] == '0;
  assign in_zero[2] = cmd_data[15:10] == '0;
  assign in_zero[1] = cmd_data[9:4] == '0;
  assign in_zero[0] = cmd_data[3:0] == '0;

  // each entry has its own gate, because synthesis keeps a multiplexer on
  // an enable as late as cmd_valid and would clock the entries every cycle
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [CMD_W-1:0] word_q;
    logic [3:0]       zero_q;

    assign entry_load[entry] = accept & (write_sel_q == 1'(entry));

    dtl_clock_gate u_entry_gate (
      .clk       (core_clk),
      .en        (entry_load[entry]),
      .test_mode (test_mode),
      .gclk      (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word_q <= cmd_data;
      zero_q <= in_zero;
    end

    assign entry_word[entry] = word_q;
    assign entry_zero[entry] = zero_q;
  end

  // header decode of the oldest word
  assign word = entry_word[read_sel_q];
  assign zero = entry_zero[read_sel_q];
  assign opcode = word[31:28];
  assign part = word[27:25];
  assign is_cal = opcode == OP_CAL_WRITE;
  assign is_trim = opcode == OP_TRIM_WRITE;
  assign is_temp = opcode == OP_TEMP_WRITE;
  assign is_commit = opcode == OP_COMMIT;

  always_comb begin
    unique case (1'b1)
      is_cal:    unused_clear = &zero[3:2];
      is_trim:   unused_clear = &zero[3:1];
      is_temp:   unused_clear = zero[3];
      is_commit: unused_clear = &zero;
      default:   unused_clear = 1'b0;
    endcase
  end

  always_comb begin
    unique case (1'b1)
      is_cal:    word_addr = {CFG_CAL, word[WORD_ADDR_W-1:0]};
      is_trim:   word_addr = {CFG_TRIM, WORD_ADDR_W'(word[3:0])};
      is_temp:   word_addr = {CFG_TEMP, WORD_ADDR_W'(0)};
      default:   word_addr = {CFG_COMMIT, WORD_ADDR_W'(0)};
    endcase
  end

  // decoded head word, on the gated clock
  assign move = (count_q != '0) & (!head_valid_q | take);

  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      head_valid_q <= 1'b0;
    end else if (move | take) begin
      head_valid_q <= move;
    end
  end

  // the partition field of a commit is ignored, 6 included
  always_ff @(posedge cmd_clk) begin
    if (move) begin
      head_word_q <= word;
      head_ok_q <= unused_clear & (is_commit | (part != PART_NONE));
      head_short_q <= is_temp | is_commit;
      head_temp_q <= is_temp;
      head_targets_q <= (is_commit | (part == PART_ALL)) ? '1 : PARTITIONS'(1) << part;
      head_addr_q <= word_addr;
    end
  end

  assign decode_busy = (count_q != '0) | head_valid_q;

  // packet assembly
  assign at_header = expect_q == EXPECT_HEADER;
  assign long_op = at_header & head_ok_q & !head_short_q;
  assign malformed = take & at_header & !head_ok_q;

  always_comb begin
    header_data = '0;
    if (head_temp_q) begin
      header_data[TEMP_W-1:0] = head_word_q[TEMP_W-1:0];
    end
  end

  // op_offered marks a word that may complete an operation, before the
  // header check, so that the pipeline can load the fields early
  assign op_offered = head_valid_q & (at_header | (expect_q == EXPECT_HIGH));
  assign op_valid = head_valid_q & ((at_header & head_ok_q & head_short_q) | (expect_q == EXPECT_HIGH));
  assign op_targets = at_header ? head_targets_q : hold_targets_q;
  assign op_addr = at_header ? head_addr_q : hold_addr_q;
  assign op_data = at_header ? header_data : {head_word_q, low_q};

  // a header or last payload word waits for a free slot, whether it
  // completes an operation or not, to keep the check out of the stall path
  assign take = head_valid_q & (op_ready | (expect_q == EXPECT_LOW));

  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      expect_q <= EXPECT_HEADER;
    end else if (take) begin
      unique case (expect_q)
        EXPECT_HEADER: expect_q <= long_op ? EXPECT_LOW : EXPECT_HEADER;
        EXPECT_LOW:    expect_q <= EXPECT_HIGH;
        default:       expect_q <= EXPECT_HEADER;
      endcase
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (take & long_op) begin
      hold_targets_q <= head_targets_q;
      hold_addr_q <= head_addr_q;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (take & (expect_q == EXPECT_LOW)) begin
      low_q <= head_word_q;
    end
  end

endmodule

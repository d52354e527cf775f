module dtl_cmd_decode
  import dtl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  cmd_clk,
  input  logic                  core_reset,
  input  logic                  core_sync_n,
  input  logic                  sweep_busy,
  input  logic                  cmd_valid,
  input  logic [CMD_W-1:0]      cmd_data,
  output logic                  cmd_ready,
  input  logic                  op_ready,
  output logic                  op_valid,
  output logic [PARTITIONS-1:0] op_targets,
  output logic [CFG_ADDR_W-1:0] op_addr,
  output logic [CFG_DATA_W-1:0] op_data,
  output logic                  buffer_busy,
  output logic                  malformed
);

  localparam int ENTRIES = 2;
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int PART_W = 3;
  localparam int WORD_ADDR_W = CFG_ADDR_W - 2;
  localparam logic [PART_W-1:0] PART_ALL = 3'd7;
  localparam logic [PART_W-1:0] PART_NONE = 3'd6;
  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_LOW = 2'd1;
  localparam logic [1:0] EXPECT_HIGH = 2'd2;

  logic [CMD_W-1:0]       entry_q [ENTRIES];
  logic                   write_sel_q;
  logic                   read_sel_q;
  logic [COUNT_W-1:0]     count_q;
  logic [COUNT_W-1:0]     count_kept;
  logic                   ready_q;
  logic                   accept;
  logic                   take;
  logic                   head_valid;
  logic [CMD_W-1:0]       head;
  logic [3:0]             in_zero;
  logic [3:0]             entry_zero_q [ENTRIES];
  logic [3:0]             zero;

  logic [3:0]             opcode;
  logic [PART_W-1:0]      part;
  logic                   is_cal;
  logic                   is_trim;
  logic                   is_temp;
  logic                   is_commit;
  logic                   unused_clear;
  logic                   header_ok;
  logic [PARTITIONS-1:0]  header_targets;
  logic [CFG_ADDR_W-1:0]  header_addr;
  logic [CFG_DATA_W-1:0]  header_data;
  logic                   at_header;
  logic                   short_op;
  logic                   long_op;

  logic [1:0]             expect_q;
  logic [PARTITIONS-1:0]  hold_targets_q;
  logic [CFG_ADDR_W-1:0]  hold_addr_q;
  logic [CMD_W-1:0]       low_q;

  // input stage on the free-running clock. The late cmd_valid only selects
  // between precomputed counts.
  assign cmd_ready = ready_q & core_sync_n;
  assign accept = cmd_valid & cmd_ready;
  assign count_kept = count_q - COUNT_W'(take);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
      write_sel_q <= 1'b0;
      read_sel_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count_q <= accept ? count_kept + 1'b1 : count_kept;
      write_sel_q <= write_sel_q ^ accept;
      read_sel_q <= read_sel_q ^ take;
      ready_q <= !sweep_busy & (accept ? count_kept < COUNT_W'(ENTRIES - 1) : count_kept < COUNT_W'(ENTRIES));
    end
  end

  // the unused header fields are checked for zero on the way in, in the
  // groups that the opcodes leave unused
  assign in_zero[3] = cmd_data[24:16] == '0;
  assign in_zero[2] = cmd_data[15:10] == '0;
  assign in_zero[1] = cmd_data[9:4] == '0;
  assign in_zero[0] = cmd_data[3:0] == '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (accept && (write_sel_q == 1'(entry))) begin
        entry_q[entry] <= cmd_data;
        entry_zero_q[entry] <= in_zero;
      end
    end
  end

  assign head_valid = count_q != '0;
  assign head = entry_q[read_sel_q];
  assign zero = entry_zero_q[read_sel_q];
  assign buffer_busy = head_valid;

  // header fields
  assign opcode = head[31:28];
  assign part = head[27:25];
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

  // the partition field of a commit is ignored, 6 included
  assign header_ok = unused_clear & (is_commit | (part != PART_NONE));
  assign header_targets = (is_commit | (part == PART_ALL)) ? '1 : PARTITIONS'(1) << part;

  always_comb begin
    header_data = '0;
    unique case (1'b1)
      is_cal:    header_addr = {CFG_CAL, head[WORD_ADDR_W-1:0]};
      is_trim:   header_addr = {CFG_TRIM, WORD_ADDR_W'(head[3:0])};
      is_temp:   header_addr = {CFG_TEMP, WORD_ADDR_W'(0)};
      default:   header_addr = {CFG_COMMIT, WORD_ADDR_W'(0)};
    endcase
    if (is_temp) begin
      header_data[15:0] = head[15:0];
    end
  end

  // packet assembly on the gated clock
  assign at_header = expect_q == EXPECT_HEADER;
  assign short_op = at_header & header_ok & (is_temp | is_commit);
  assign long_op = at_header & header_ok & (is_cal | is_trim);
  assign malformed = take & at_header & !header_ok;

  assign op_valid = head_valid & (short_op | (expect_q == EXPECT_HIGH));
  assign op_targets = at_header ? header_targets : hold_targets_q;
  assign op_addr = at_header ? header_addr : hold_addr_q;
  assign op_data = at_header ? header_data : {head, low_q};
  // a header or last payload word waits for a free slot, whether it
  // completes an operation or not, to keep the decode out of the stall path
  assign take = head_valid & (op_ready | (expect_q == EXPECT_LOW));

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
      hold_targets_q <= header_targets;
      hold_addr_q <= header_addr;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (take & (expect_q == EXPECT_LOW)) begin
      low_q <= head;
    end
  end

endmodule

module katherine_dtl
  import dtl_pkg::*;
(
  input  logic                         rd_clk,
  input  logic                         rd_rst_n,
  input  logic [PARTITIONS-1:0]        rd_valid,
  input  logic [PARTITIONS-1:0]        rd_sof,
  input  logic [PARTITIONS*BEAT_W-1:0] rd_data,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         cmd_valid,
  input  logic [CMD_W-1:0]             cmd_data,
  output logic                         cmd_ready,
  output logic                         out_valid,
  output logic                         out_sof,
  output logic [OUT_W-1:0]             out_data,
  output logic [FLAG_W-1:0]            safety_flag,
  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int PART_RES_W = LANES * RESULT_W;

  logic                              core_sync_n;
  logic                              core_reset_north;
  logic                              core_reset_south;
  logic                              sweep_busy;
  logic [PARTITIONS-1:0]             part_rst_n;
  logic                              write_rst_n;

  logic                              read_clk;
  logic                              merge_clk;
  logic                              cmd_clk;
  logic                              read_enable;
  logic                              merge_enable;
  logic                              cmd_enable;

  logic                              pop;
  logic                              pop_ready;
  logic                              flushing;
  logic                              flush_done;
  logic                              overrun;
  logic                              word_gap;
  logic                              word_all_valid;
  logic                              word_all_sof;
  logic                              word_any_sof;
  logic [PARTITIONS-1:0]             word_valid;
  logic [PARTITIONS*BEAT_W-1:0]      word_data;
  logic [PARTITIONS-1:0]             wake;
  logic [PARTITIONS-1:0]             beat_valid;
  logic [PARTITIONS-1:0]             beat_sof;
  logic [PARTITIONS-1:0]             beat_resync;
  logic [PARTITIONS-1:0]             beat_empty;
  logic                              flag_overrun;
  logic                              flag_channel;
  logic                              flag_framing;

  logic                              op_valid;
  logic                              op_offered;
  logic                              op_ready;
  logic [PARTITIONS-1:0]             op_targets;
  logic [CFG_ADDR_W-1:0]             op_addr;
  logic [CFG_DATA_W-1:0]             op_data;
  logic                              decode_busy;
  logic                              cfg_busy;
  logic                              malformed;
  logic [PARTITIONS-1:0]             issue_start;
  logic [CFG_ADDR_W-1:0]             issue_addr;
  logic [CFG_DATA_W-1:0]             issue_data;
  logic [PARTITIONS-1:0]             issue_done;

  logic [PARTITIONS-1:0]             res_valid;
  logic [PARTITIONS-1:0]             res_sof;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS*SCAN_CHAINS_PART-1:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS*PART_RES_W-1:0]  res_data;
  logic [PARTITIONS*PART_FLAG_W-1:0] part_flag;

  // resets
  dtl_reset_ctrl u_reset_ctrl (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .test_mode   (test_mode),
    .core_sync_n (core_sync_n),
    .core_reset_north (core_reset_north),
    .core_reset_south (core_reset_south),
    .sweep_busy  (sweep_busy),
    .part_rst_n  (part_rst_n),
    .write_rst_n (write_rst_n)
  );

  // root clock gates
  dtl_clock_gate u_read_gate (
    .clk       (core_clk),
    .en        (read_enable),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  dtl_clock_gate u_merge_gate (
    .clk       (core_clk),
    .en        (merge_enable),
    .test_mode (test_mode),
    .gclk      (merge_clk)
  );

  assign cmd_enable = core_reset_north | decode_busy | cfg_busy;

  dtl_clock_gate u_cmd_gate (
    .clk       (core_clk),
    .en        (cmd_enable),
    .test_mode (test_mode),
    .gclk      (cmd_clk)
  );

  // readout crossing
  dtl_rd_fifo u_rd_fifo (
    .rd_clk      (rd_clk),
    .write_rst_n (write_rst_n),
    .rd_valid    (rd_valid),
    .rd_sof      (rd_sof),
    .rd_data     (rd_data),
    .core_clk    (core_clk),
    .read_clk    (read_clk),
    .core_reset  (core_reset_south),
    .pop         (pop),
    .pop_ready   (pop_ready),
    .flushing    (flushing),
    .flush_done  (flush_done),
    .overrun     (overrun),
    .word_gap       (word_gap),
    .word_all_valid (word_all_valid),
    .word_all_sof   (word_all_sof),
    .word_any_sof   (word_any_sof),
    .word_valid     (word_valid),
    .word_data   (word_data)
  );

  dtl_pop_ctrl u_pop_ctrl (
    .core_clk     (core_clk),
    .read_clk     (read_clk),
    .core_sync_n  (core_sync_n),
    .core_reset   (core_reset_south),
    .sweep_busy   (sweep_busy),
    .pop_ready    (pop_ready),
    .flushing     (flushing),
    .flush_done   (flush_done),
    .overrun      (overrun),
    .word_gap       (word_gap),
    .word_all_valid (word_all_valid),
    .word_all_sof   (word_all_sof),
    .word_any_sof   (word_any_sof),
    .word_valid     (word_valid),
    .pop          (pop),
    .read_enable  (read_enable),
    .merge_enable (merge_enable),
    .wake         (wake),
    .beat_valid   (beat_valid),
    .beat_sof     (beat_sof),
    .beat_resync  (beat_resync),
    .beat_empty   (beat_empty),
    .flag_overrun (flag_overrun),
    .flag_channel (flag_channel),
    .flag_framing (flag_framing)
  );

  // command stream
  dtl_cmd_decode u_cmd_decode (
    .core_clk    (core_clk),
    .cmd_clk     (cmd_clk),
    .core_reset  (core_reset_north),
    .core_sync_n (core_sync_n),
    .test_mode   (test_mode),
    .sweep_busy  (sweep_busy),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .op_ready    (op_ready),
    .op_valid    (op_valid),
    .op_offered  (op_offered),
    .op_targets  (op_targets),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .decode_busy (decode_busy),
    .malformed   (malformed)
  );

  dtl_cfg_pipe u_cfg_pipe (
    .cmd_clk     (cmd_clk),
    .core_reset  (core_reset_north),
    .op_valid    (op_valid),
    .op_offered  (op_offered),
    .op_targets  (op_targets),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .op_ready    (op_ready),
    .issue_start (issue_start),
    .issue_addr  (issue_addr),
    .issue_data  (issue_data),
    .issue_done  (issue_done),
    .busy        (cfg_busy)
  );

  // partitions, each with its configuration port register above it
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    logic                  cfg_valid;
    logic [CFG_ADDR_W-1:0] cfg_addr;
    logic [CFG_DATA_W-1:0] cfg_data;
    logic                  cfg_ack;

    dtl_cfg_port u_cfg_port (
      .cmd_clk    (cmd_clk),
      .core_reset (core_reset_north),
      .start      (issue_start[part]),
      .issue_addr (issue_addr),
      .issue_data (issue_data),
      .done       (issue_done[part]),
      .cfg_valid  (cfg_valid),
      .cfg_addr   (cfg_addr),
      .cfg_data   (cfg_data),
      .cfg_ack    (cfg_ack)
    );

    dtl_partition u_partition (
      .core_clk    (core_clk),
      .core_rst_n  (part_rst_n[part]),
      .wake        (wake[part]),
      .beat_valid  (beat_valid[part]),
      .beat_sof    (beat_sof[part]),
      .beat_resync (beat_resync[part]),
      .beat_empty  (beat_empty[part]),
      .beat_data   (word_data[part*BEAT_W +: BEAT_W]),
      .cfg_valid   (cfg_valid),
      .cfg_addr    (cfg_addr),
      .cfg_data    (cfg_data),
      .cfg_ack     (cfg_ack),
      .res_valid   (res_valid[part]),
      .res_sof     (res_sof[part]),
      .res_data    (res_data[part*PART_RES_W +: PART_RES_W]),
      .part_flag   (part_flag[part*PART_FLAG_W +: PART_FLAG_W]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     ({part_scan_out[part*SCAN_CHAINS_PART +: SCAN_CHAINS_PART-1], scan_in[part]}),
      .scan_out    (part_scan_out[part*SCAN_CHAINS_PART +: SCAN_CHAINS_PART])
    );
  end

  // output stream
  dtl_merge u_merge (
    .core_clk    (core_clk),
    .merge_clk   (merge_clk),
    .core_sync_n (core_sync_n),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_data    (res_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data)
  );

  dtl_safety u_safety (
    .core_clk     (core_clk),
    .core_reset   (core_reset_north),
    .core_sync_n  (core_sync_n),
    .part_flag    (part_flag),
    .flag_overrun (flag_overrun),
    .flag_channel (flag_channel),
    .flag_framing (flag_framing),
    .flag_command (malformed),
    .safety_flag  (safety_flag)
  );

  // Chain n runs through the eight chains of partition n in turn, and the top's own
  // core_clk flops are stitched behind them after placement. The last two chains hold
  // the rd_clk flops alone.
  assign scan_out = '0;

endmodule

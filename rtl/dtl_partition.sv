module dtl_partition
  import dtl_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        wake,
  input  logic                        beat_valid,
  input  logic                        beat_sof,
  input  logic                        beat_resync,
  input  logic                        beat_empty,
  input  logic [BEAT_W-1:0]           beat_data,
  input  logic                        cfg_valid,
  input  logic [CFG_ADDR_W-1:0]       cfg_addr,
  input  logic [CFG_DATA_W-1:0]       cfg_data,
  output logic                        cfg_ack,
  output logic                        res_valid,
  output logic                        res_sof,
  output logic [LANES*RESULT_W-1:0]   res_data,
  output logic [PART_FLAG_W-1:0]      part_flag,
  // scan is stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS_PART-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_PART-1:0] scan_out
);

  // fresh bit and its parity bit set
  localparam logic [31:0] FRESH_PIXEL = 32'hA000_0000;

  logic gclk;
  logic sweep_active;
  logic [7:0] sweep_addr;
  logic cfg_work;

  logic state_read_valid;
  logic [STATE_WORD_W-1:0] state_read_word;
  logic cal_read_valid;
  logic [8:0] cal_read_beat;
  logic commit_point;
  logic pixel_valid;
  logic [PIXEL_W-1:0] pixel_index;
  logic pixel_first;
  logic pixel_closing;
  logic pixel_resync;
  logic pixel_empty;
  logic [LANES*READING_W-1:0] pixel_reading;

  logic [LANES-1:0] cal_write_request;
  logic [LANES-1:0] cal_write_grant;
  logic [9:0] cal_write_word;
  logic [63:0] cal_write_data;
  logic [LANES*4-1:0] lookup_trim;
  logic [LANES*64-1:0] lookup_entry;
  logic [15:0] temp_scale;

  logic [LANES-1:0] state_parity_error;
  logic [LANES-1:0] cal_parity_error;
  logic [LANES-1:0] residue_error;
  logic [LANES-1:0] clamp;
  logic [LANES-1:0] lane_valid;
  logic [LANES*RESULT_W-1:0] lane_result;

  assign scan_out = '0;

  dtl_root_gate u_root_gate (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .wake         (wake),
    .beat_valid   (beat_valid),
    .sweep_active (sweep_active),
    .cfg_work     (cfg_work),
    .gclk         (gclk)
  );

  dtl_sweep u_sweep (
    .clk    (gclk),
    .rst_n  (core_rst_n),
    .active (sweep_active),
    .addr   (sweep_addr)
  );

  dtl_beat_in u_beat_in (
    .clk              (gclk),
    .rst_n            (core_rst_n),
    .sweep_active     (sweep_active),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .beat_resync      (beat_resync),
    .beat_empty       (beat_empty),
    .beat_data        (beat_data),
    .state_read_valid (state_read_valid),
    .state_read_word  (state_read_word),
    .cal_read_valid   (cal_read_valid),
    .cal_read_beat    (cal_read_beat),
    .commit_point     (commit_point),
    .pixel_valid      (pixel_valid),
    .pixel_index      (pixel_index),
    .pixel_first      (pixel_first),
    .pixel_closing    (pixel_closing),
    .pixel_resync     (pixel_resync),
    .pixel_empty      (pixel_empty),
    .pixel_reading    (pixel_reading)
  );

  dtl_cfg u_cfg (
    .clk               (gclk),
    .rst_n             (core_rst_n),
    .sweep_active      (sweep_active),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_ack           (cfg_ack),
    .work              (cfg_work),
    .cal_write_request (cal_write_request),
    .cal_write_word    (cal_write_word),
    .cal_write_data    (cal_write_data),
    .cal_write_grant   (cal_write_grant),
    .commit_point      (commit_point),
    .lookup_trim       (lookup_trim),
    .lookup_entry      (lookup_entry),
    .temp_scale        (temp_scale)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] state_read_data;
    logic [64*CAL_BEAT_WORDS-1:0] cal_read_data;
    logic [63:0] write_data;
    logic lin_valid;
    logic [SUM_W-1:0] lin_sum;
    logic [31:0] lin_a;
    logic [31:0] lin_inv_a;
    logic [10:0] lin_dark_rate;
    logic [15:0] lin_temp_scale;
    logic lin_clamp;

    dtl_state_banks #(
      .SWEEP_WORD ({2{FRESH_PIXEL}})
    ) u_state_banks (
      .clk          (gclk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .sweep_active (sweep_active),
      .sweep_addr   (sweep_addr),
      .read_valid   (state_read_valid),
      .read_word    (state_read_word),
      .write_data   (write_data),
      .read_data    (state_read_data)
    );

    dtl_cal_banks u_cal_banks (
      .clk           (gclk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .sweep_active  (sweep_active),
      .sweep_addr    (sweep_addr),
      .read_valid    (cal_read_valid),
      .read_beat     (cal_read_beat),
      .write_request (cal_write_request[lane]),
      .write_word    (cal_write_word),
      .write_data    (cal_write_data),
      .write_grant   (cal_write_grant[lane]),
      .read_data     (cal_read_data)
    );

    dtl_lane u_lane (
      .clk                (gclk),
      .rst_n              (core_rst_n),
      .pixel_valid        (pixel_valid),
      .pixel_index        (pixel_index),
      .pixel_closing      (pixel_closing),
      .pixel_resync       (pixel_resync),
      .pixel_empty        (pixel_empty),
      .pixel_reading      (pixel_reading[READING_W*lane +: READING_W]),
      .state_read_data    (state_read_data),
      .cal_read_data      (cal_read_data),
      .lookup_trim        (lookup_trim[4*lane +: 4]),
      .lookup_entry       (lookup_entry[64*lane +: 64]),
      .temp_scale         (temp_scale),
      .lin_valid          (lin_valid),
      .lin_sum            (lin_sum),
      .lin_a              (lin_a),
      .lin_inv_a          (lin_inv_a),
      .lin_dark_rate      (lin_dark_rate),
      .lin_temp_scale     (lin_temp_scale),
      .write_data         (write_data),
      .state_parity_error (state_parity_error[lane]),
      .cal_parity_error   (cal_parity_error[lane]),
      .residue_error      (residue_error[lane])
    );

    dtl_linearizer u_linearizer (
      .clk           (gclk),
      .rst_n         (core_rst_n),
      .in_valid      (lin_valid),
      .in_sum        (lin_sum),
      .in_a          (lin_a),
      .in_inv_a      (lin_inv_a),
      .in_dark_rate  (lin_dark_rate),
      .in_temp_scale (lin_temp_scale),
      .out_valid     (lane_valid[lane]),
      .out_result    (lane_result[RESULT_W*lane +: RESULT_W]),
      .out_clamp     (lin_clamp)
    );

    assign clamp[lane] = lane_valid[lane] && lin_clamp;
  end

  dtl_result_out u_result_out (
    .clk           (gclk),
    .rst_n         (core_rst_n),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_closing (pixel_closing),
    .lane_valid    (lane_valid),
    .lane_result   (lane_result),
    .res_valid     (res_valid),
    .res_sof       (res_sof),
    .res_data      (res_data)
  );

  dtl_part_flags u_part_flags (
    .clk                (gclk),
    .rst_n              (core_rst_n),
    .state_parity_error (state_parity_error),
    .cal_parity_error   (cal_parity_error),
    .residue_error      (residue_error),
    .clamp              (clamp),
    .part_flag          (part_flag)
  );

endmodule

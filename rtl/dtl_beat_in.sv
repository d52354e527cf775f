module dtl_beat_in
  import dtl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         sweep_active,
  input  logic                         beat_valid,
  input  logic                         beat_sof,
  input  logic                         beat_resync,
  input  logic                         beat_empty,
  input  logic [BEAT_W-1:0]            beat_data,
  output logic                         state_read_valid,
  output logic [STATE_WORD_W-1:0]      state_read_word,
  output logic                         cal_read_valid,
  output logic [8:0]                   cal_read_beat,
  output logic                         commit_point,
  output logic                         pixel_valid,
  output logic [PIXEL_W-1:0]           pixel_index,
  output logic                         pixel_first,
  output logic                         pixel_closing,
  output logic                         pixel_resync,
  output logic                         pixel_empty,
  output logic [LANES*READING_W-1:0]   pixel_reading
);

  localparam int INDEX_W = 9;
  localparam int LAST_BEAT = BEATS_PER_READ - 1;
  localparam int TOKEN_STAGES = 3;

  logic                 accept;
  logic [INDEX_W-1:0]   index_next;
  logic                 closing_next;
  logic [INDEX_W-1:0]   next_index_q;
  logic                 closing_read_q;

  logic [INDEX_W-1:0]   beat_index_q;
  logic                 beat_sof_q;
  logic                 beat_closing_q;
  logic                 beat_resync_q;
  logic                 beat_empty_q;
  logic [BEAT_W-1:0]    beat_data_q;

  logic                 active_q;
  logic [PIXEL_W-1:0]   pixel_q;
  logic [LANES*READING_W-1:0] reading_select;

  logic                 token_valid [TOKEN_STAGES];
  logic [PIXEL_W-1:0]   token_index [TOKEN_STAGES];
  logic                 token_first [TOKEN_STAGES];
  logic                 token_closing [TOKEN_STAGES];
  logic                 token_resync [TOKEN_STAGES];
  logic                 token_empty [TOKEN_STAGES];
  logic [LANES*READING_W-1:0] token_reading [TOKEN_STAGES];

  // beat count since the last sof
  assign accept = beat_valid && !sweep_active;
  assign index_next = beat_sof ? '0 : next_index_q;
  assign closing_next = beat_sof ? !beat_resync : closing_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index_q <= '0;
      closing_read_q <= 1'b0;
    end else if (accept) begin
      next_index_q <= index_next + 1'b1;
      closing_read_q <= closing_next && (index_next != INDEX_W'(LAST_BEAT));
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_index_q <= index_next;
      beat_sof_q <= beat_sof;
      beat_closing_q <= closing_next && !beat_resync;
      beat_resync_q <= beat_resync;
      beat_empty_q <= beat_empty;
      beat_data_q <= beat_data;
    end
  end

  // slot sequencer, one pixel per lane and cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pixel_q <= '0;
    end else if (accept) begin
      active_q <= 1'b1;
      pixel_q <= '0;
    end else if (active_q) begin
      active_q <= pixel_q != PIXEL_W'(SLOT_CYCLES - 1);
      pixel_q <= pixel_q + 1'b1;
    end
  end

  // bank requests
  assign state_read_valid = active_q && !beat_empty_q && !pixel_q[0];
  assign state_read_word = {beat_index_q, pixel_q[PIXEL_W-1:1]};
  assign cal_read_valid = active_q && (pixel_q == '0) && beat_closing_q && !beat_empty_q;
  assign cal_read_beat = beat_index_q;

  // lane l takes readings l, l + LANES, ...
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reading_select[lane*READING_W +: READING_W] = beat_data_q[(lane + LANES*pixel_q)*READING_W +: READING_W];
    end
  end

  // pixel tokens, aligned with the state read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TOKEN_STAGES; stage++) begin
        token_valid[stage] <= 1'b0;
      end
    end else begin
      token_valid[0] <= active_q;
      for (int stage = 1; stage < TOKEN_STAGES; stage++) begin
        token_valid[stage] <= token_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_q) begin
      token_index[0] <= pixel_q;
      token_first[0] <= beat_sof_q && (pixel_q == '0);
      token_closing[0] <= beat_closing_q;
      token_resync[0] <= beat_resync_q;
      token_empty[0] <= beat_empty_q;
      token_reading[0] <= reading_select;
    end
    for (int stage = 1; stage < TOKEN_STAGES; stage++) begin
      if (token_valid[stage-1]) begin
        token_index[stage] <= token_index[stage-1];
        token_first[stage] <= token_first[stage-1];
        token_closing[stage] <= token_closing[stage-1];
        token_resync[stage] <= token_resync[stage-1];
        token_empty[stage] <= token_empty[stage-1];
        token_reading[stage] <= token_reading[stage-1];
      end
    end
  end

  assign commit_point = token_valid[TOKEN_STAGES-1] && token_first[TOKEN_STAGES-1];

  assign pixel_valid = token_valid[TOKEN_STAGES-1];
  assign pixel_index = token_index[TOKEN_STAGES-1];
  assign pixel_first = token_first[TOKEN_STAGES-1];
  assign pixel_closing = token_closing[TOKEN_STAGES-1];
  assign pixel_resync = token_resync[TOKEN_STAGES-1];
  assign pixel_empty = token_empty[TOKEN_STAGES-1];
  assign pixel_reading = token_reading[TOKEN_STAGES-1];

endmodule

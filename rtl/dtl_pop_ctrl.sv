module dtl_pop_ctrl
  import dtl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  read_clk,
  input  logic                  core_sync_n,
  input  logic                  core_reset,
  input  logic                  sweep_busy,
  input  logic                  pop_ready,
  input  logic                  flushing,
  input  logic                  flush_done,
  input  logic                  overrun,
  input  logic                  word_gap,
  input  logic                  word_all_valid,
  input  logic                  word_all_sof,
  input  logic                  word_any_sof,
  input  logic [PARTITIONS-1:0] word_valid,
  output logic                  pop,
  output logic                  read_enable,
  output logic                  merge_enable,
  output logic [PARTITIONS-1:0] wake,
  output logic [PARTITIONS-1:0] beat_valid,
  output logic [PARTITIONS-1:0] beat_sof,
  output logic [PARTITIONS-1:0] beat_resync,
  output logic [PARTITIONS-1:0] beat_empty,
  output logic                  flag_overrun,
  output logic                  flag_channel,
  output logic                  flag_framing
);

  localparam int PHASE_W = $clog2(SLOT_CYCLES);
  localparam int COUNT_W = $clog2(BEATS_PER_READ);
  localparam int DRAIN_W = $clog2(LATENCY + 1);

  logic [PHASE_W-1:0] phase_q;
  logic               pop_q;
  logic               pop_q1;
  logic               pop_q2;
  logic               pop_q3;

  logic               all_valid;
  logic               all_sof;
  logic               split_sof;
  logic               mismatch;
  logic               dropping;
  logic               resume;
  logic               misplaced;
  logic               deliver;
  logic               lose;
  logic               last_beat;
  logic [COUNT_W-1:0] count_q;
  logic               sync_lost_q;
  logic               resync_read_q;

  logic               deliver_q;
  logic               sof_q;
  logic               resync_q;
  logic [DRAIN_W-1:0] drain_q;
  logic               merge_enable_q;

  // slot grid
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 1'b1;
    end
  end

  // the pop is decided in the last cycle of a slot and made in the first
  // cycle of the next, so that it leaves a register for its wide fanout
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= (phase_q == PHASE_W'(SLOT_CYCLES - 1)) & pop_ready;
    end
  end

  assign pop = pop_q;

  // a popped word stays in the fifo output register for a whole slot
  for (genvar back = 1; back < SLOT_CYCLES; back++) begin : g_spacing
    pop_spacing : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0) pop |-> !$past(pop, back));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pop_q1 <= 1'b0;
      pop_q2 <= 1'b0;
      pop_q3 <= 1'b0;
    end else begin
      pop_q1 <= pop_q;
      pop_q2 <= pop_q1;
      pop_q3 <= pop_q2;
    end
  end

  // framing of the popped word
  assign all_valid = word_all_valid;
  assign all_sof = word_all_sof;
  assign split_sof = word_any_sof & !all_sof;
  assign mismatch = !all_valid | split_sof;
  assign dropping = sync_lost_q | word_gap | sweep_busy | flushing;
  assign resume = pop_q1 & dropping & all_valid & all_sof & !sweep_busy & !flushing;
  assign misplaced = all_sof & (count_q != '0);
  assign deliver = resume | (pop_q1 & !dropping & !split_sof & !misplaced);
  assign lose = pop_q1 & !dropping & (mismatch | misplaced);
  assign last_beat = count_q == COUNT_W'(BEATS_PER_READ - 1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
    end else if (resume) begin
      count_q <= COUNT_W'(1);
    end else if (deliver) begin
      count_q <= count_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset | flushing) begin
      sync_lost_q <= 1'b1;
    end else if (resume) begin
      sync_lost_q <= 1'b0;
    end else if (lose | (pop_q1 & word_gap)) begin
      sync_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      resync_read_q <= 1'b0;
    end else if (resume) begin
      resync_read_q <= 1'b1;
    end else if (deliver & last_beat) begin
      resync_read_q <= 1'b0;
    end
  end

  // beat decision
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      deliver_q <= 1'b0;
    end else begin
      deliver_q <= deliver;
    end
  end

  always_ff @(posedge core_clk) begin
    if (deliver) begin
      sof_q <= all_sof;
      resync_q <= resume | resync_read_q;
    end
  end

  // distribution, one register stage under each partition. wake follows
  // every pop, so it also precedes a beat that the framing drops.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    always_ff @(posedge read_clk) begin
      if (core_reset) begin
        wake[part] <= 1'b0;
        beat_valid[part] <= 1'b0;
      end else begin
        wake[part] <= pop_q1;
        beat_valid[part] <= deliver_q;
      end
    end

    always_ff @(posedge read_clk) begin
      if (deliver_q) begin
        beat_sof[part] <= sof_q;
        beat_resync[part] <= resync_q;
        beat_empty[part] <= !word_valid[part];
      end
    end
  end

  // root gate enables
  assign read_enable = core_reset | pop_q | pop_q1 | pop_q2 | pop_q3;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain_q <= '0;
    end else if (pop_q) begin
      drain_q <= DRAIN_W'(LATENCY);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 1'b1;
    end
  end

  // The merge gate's enable is registered from its next value, which is the same signal a
  // cycle ahead, so that it leaves a register beside the gate. The gate is clocked from the
  // root of the tree, well ahead of the registers, and a combinational enable from the south
  // strip missed its check.
  always_ff @(posedge core_clk) begin
    merge_enable_q <= !core_sync_n | (!core_reset & (pop_q | (drain_q > DRAIN_W'(1))));
  end

  assign merge_enable = merge_enable_q;

  // flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flag_overrun <= 1'b0;
      flag_channel <= 1'b0;
      flag_framing <= 1'b0;
    end else begin
      flag_overrun <= overrun;
      flag_channel <= pop_q1 & mismatch;
      flag_framing <= (pop_q1 & !dropping & misplaced) | flush_done;
    end
  end

endmodule

module dtl_rd_fifo
  import dtl_pkg::*;
(
  input  logic                         rd_clk,
  input  logic                         write_rst_n,
  input  logic [PARTITIONS-1:0]        rd_valid,
  input  logic [PARTITIONS-1:0]        rd_sof,
  input  logic [PARTITIONS*BEAT_W-1:0] rd_data,
  input  logic                         core_clk,
  input  logic                         read_clk,
  input  logic                         core_reset,
  input  logic                         pop,
  output logic                         pop_ready,
  output logic                         flushing,
  output logic                         flush_done,
  output logic                         overrun,
  output logic                         word_gap,
  output logic                         word_all_valid,
  output logic                         word_all_sof,
  output logic                         word_any_sof,
  output logic [PARTITIONS-1:0]        word_valid,
  output logic [PARTITIONS*BEAT_W-1:0] word_data
);

  localparam int DEPTH = 8;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam int WORD_W = BEAT_W + 1;

  logic                         accept;
  logic                         in_valid_q;
  logic [PARTITIONS-1:0]        in_valid_bits_q;
  logic [PARTITIONS-1:0]        in_sof_q;
  logic [PARTITIONS*BEAT_W-1:0] in_data_q;

  logic [PTR_W-1:0]             write_bin_q;
  logic [PTR_W-1:0]             write_bin_next;
  logic [PTR_W-1:0]             write_gray_q;
  logic [PTR_W-1:0]             read_gray_sync;
  logic                         full;
  logic                         write;
  logic                         overrun_toggle_q;
  logic                         gap_pending_q;
  logic                         gap_q [DEPTH];
  logic [2:0]                   frame_q [DEPTH];

  logic                         request_q;
  logic                         done_q;
  logic                         release_q;
  logic                         ack_sync;
  logic                         flush_clear;

  logic [WORD_W-1:0]            storage_q [PARTITIONS][DEPTH];

  logic [PTR_W-1:0]             write_gray_sync;
  logic                         request_sync;
  logic                         overrun_sync;
  logic                         ack_q;
  logic                         flush_owed_q;
  logic                         blocked;
  logic                         read_clear_q;
  logic [PTR_W-1:0]             read_bin_q;
  logic [PTR_W-1:0]             read_bin_next;
  logic [PTR_W-1:0]             read_gray_q;
  logic                         empty;
  logic                         overrun_seen_q;

  logic [WORD_W-1:0]            word_q [PARTITIONS];
  logic                         word_gap_q;
  logic [2:0]                   word_frame_q;

  // input register, closed from the reset's assertion until the flush is done
  assign accept = (|rd_valid) & write_rst_n & (!request_q | done_q);

  always_ff @(posedge rd_clk) begin
    in_valid_q <= accept;
  end

  always_ff @(posedge rd_clk) begin
    if (|rd_valid) begin
      in_valid_bits_q <= rd_valid;
      in_sof_q <= rd_sof;
      in_data_q <= rd_data;
    end
  end

  // write pointer
  assign full = write_gray_q == {~read_gray_sync[PTR_W-1:PTR_W-2], read_gray_sync[PTR_W-3:0]};
  assign write = in_valid_q & !full;
  assign write_bin_next = write_bin_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (flush_clear) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // a beat that finds the fifo full is dropped. The toggle reports it at
  // once, and the gap bit goes with the next stored word, because the words
  // ahead of the gap are still in order and may hold the next sof.
  always_ff @(posedge rd_clk) begin
    if (flush_clear) begin
      overrun_toggle_q <= 1'b0;
    end else if (in_valid_q & full) begin
      overrun_toggle_q <= !overrun_toggle_q;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (flush_clear) begin
      gap_pending_q <= 1'b0;
    end else if (in_valid_q & full) begin
      gap_pending_q <= 1'b1;
    end else if (write) begin
      gap_pending_q <= 1'b0;
    end
  end

  // the framing stage needs the six valid and sof bits only reduced. They
  // are stored that way beside the pointers, so that no wire from the read
  // registers under the partitions ends in the framing logic.
  for (genvar word = 0; word < DEPTH; word++) begin : g_gap
    always_ff @(posedge rd_clk) begin
      if (write && (write_bin_q[ADDR_W-1:0] == ADDR_W'(word))) begin
        gap_q[word] <= gap_pending_q;
        frame_q[word] <= {|in_sof_q, &in_sof_q, &in_valid_bits_q};
      end
    end
  end

  // storage, one fifo per channel under its partition
  for (genvar chan = 0; chan < PARTITIONS; chan++) begin : g_chan
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      always_ff @(posedge rd_clk) begin
        if (write && (write_bin_q[ADDR_W-1:0] == ADDR_W'(word))) begin
          storage_q[chan][word] <= {in_valid_bits_q[chan], in_data_q[chan*BEAT_W +: BEAT_W]};
        end
      end
    end
  end

  // flush handshake, write side. The write pointer is cleared only while the
  // core side acknowledges that it has stopped popping, and the request is
  // held one cycle past the clear so that the core side sees the cleared
  // pointer before it resumes. A new request waits until the acknowledge of
  // the last one has fallen, so that a late acknowledge is never taken for
  // an answer.
  always_ff @(posedge rd_clk) begin
    request_q <= (!write_rst_n & !release_q) | (request_q & !done_q);
    done_q <= request_q & ack_sync;
    release_q <= (request_q & done_q & write_rst_n) | (release_q & ack_sync);
  end

  assign flush_clear = request_q & ack_sync;

  // crossings
  dtl_sync #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (rd_clk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  dtl_sync u_ack_sync (
    .clk (rd_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  dtl_sync #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  dtl_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  dtl_sync u_overrun_sync (
    .clk (core_clk),
    .d   (overrun_toggle_q),
    .q   (overrun_sync)
  );

  // flush handshake, core side. The acknowledge is held low in a core reset,
  // so that the write side always sees it fall between two requests.
  always_ff @(posedge core_clk) begin
    ack_q <= request_sync & !core_reset;
  end

  assign flushing = request_sync | ack_q;
  assign flush_done = ack_q & !request_sync;

  // a core reset also starts a flush, and nothing is popped until it ends
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_owed_q <= 1'b1;
    end else if (flush_done) begin
      flush_owed_q <= 1'b0;
    end
  end

  assign blocked = core_reset | flushing | flush_owed_q;

  // read pointer
  assign read_bin_next = read_bin_q + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_reset | request_sync) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else if (pop) begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign empty = read_gray_q == write_gray_sync;
  assign pop_ready = !empty & !blocked;

  // overrun report
  always_ff @(posedge core_clk) begin
    overrun_seen_q <= blocked ? 1'b0 : overrun_sync;
  end

  assign overrun = !blocked & (overrun_sync ^ overrun_seen_q);

  // read side, on the gated clock
  always_ff @(posedge read_clk) begin
    if (pop) begin
      word_gap_q <= gap_q[read_bin_q[ADDR_W-1:0]];
      word_frame_q <= frame_q[read_bin_q[ADDR_W-1:0]];
    end
  end

  assign word_gap = word_gap_q;
  assign word_any_sof = word_frame_q[2];
  assign word_all_sof = word_frame_q[1];
  assign word_all_valid = word_frame_q[0];

  // Each fifo reads with its own copy of the pop and the read address,
  // kept beside its storage and one cycle behind the pointer, so that no
  // wire across the strip ends in the select. The word is taken one cycle
  // after the pointer has passed it. That is safe because the write side
  // sees the moved pointer only through its synchronizer, at least one
  // rd_clk period later.
  always_ff @(posedge core_clk) begin
    read_clear_q <= core_reset | request_sync;
  end

  for (genvar chan = 0; chan < PARTITIONS; chan++) begin : g_read
    logic              pop_local_q;
    logic [ADDR_W-1:0] read_addr_q;

    always_ff @(posedge core_clk) begin
      pop_local_q <= pop;
    end

    always_ff @(posedge core_clk) begin
      if (read_clear_q) begin
        read_addr_q <= '0;
      end else if (pop_local_q) begin
        read_addr_q <= read_addr_q + 1'b1;
      end
    end

    always_ff @(posedge read_clk) begin
      if (pop_local_q) begin
        word_q[chan] <= storage_q[chan][read_addr_q];
      end
    end

    assign word_valid[chan] = word_q[chan][WORD_W-1];
    assign word_data[chan*BEAT_W +: BEAT_W] = word_q[chan][BEAT_W-1:0];
  end

endmodule

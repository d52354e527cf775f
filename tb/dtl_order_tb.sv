module dtl_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dtl_pkg::*;
  import dtl_ref_pkg::*;

  localparam int PIXELS = PIXELS_PER_PARTITION;
  localparam int RESET_CYCLES = 32;
  localparam int SWEEP_CYCLES = 256;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ERROR_PRINT_LIMIT = 10;

  localparam int CAL_WORDS = PIXELS / 4;
  localparam int FIELDS = 4;

  // Trim entries 0 to 3 hold a = 2^-12 to 2^-15 with their exact 1/a. The
  // dead-time correction of a frame of one read then stays below one count,
  // and a frame of three reads stays below the clamp. The temperature scale
  // is 1.0.
  localparam int TRIMS = 4;
  localparam logic [31:0] TRIM_A = 32'h0400_0000;
  localparam logic [31:0] TRIM_INV_A = 32'h0001_0000;
  localparam logic [15:0] TEMP_SCALE = 16'h1000;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic wake = 1'b0;
  logic beat_valid = 1'b0;
  logic beat_sof = 1'b0;
  logic beat_resync = 1'b0;
  logic beat_empty = 1'b0;
  logic [BEAT_W-1:0] beat_data = '0;
  logic cfg_valid = 1'b0;
  logic [CFG_ADDR_W-1:0] cfg_addr = '0;
  logic [CFG_DATA_W-1:0] cfg_data = '0;
  logic cfg_ack;
  logic res_valid;
  logic res_sof;
  logic [LANES*RESULT_W-1:0] res_data;
  logic [PART_FLAG_W-1:0] part_flag;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS_PART-1:0] scan_in = '0;
  logic [SCAN_CHAINS_PART-1:0] scan_out;

  dtl_partition dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .wake        (wake),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .beat_resync (beat_resync),
    .beat_empty  (beat_empty),
    .beat_data   (beat_data),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_data    (res_data),
    .part_flag   (part_flag),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock and cycle count
  real period_ns = 0.714;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %s [cycle %0d]", message, cycle);
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[63:32] % 32'(limit));
  endfunction

  // pixel state and calibration of the specification
  pixel_state_t pixel_state [PIXELS];
  reading_t last_reading [PIXELS];
  logic [10:0] dark_rate [PIXELS];
  logic [3:0] trim [PIXELS];

  // Within one beat the eight differences are 3 to 6 above distinct
  // multiples of 8, and the dark rates are 0 to 3. A result in the wrong place
  // of a frame of one read therefore never equals the one expected there.
  function automatic reading_t next_reading(int pixel, int read);
    int delta;
    delta = 8 * ((pixel + read) % READINGS) + 3 + random_below(4);
    return reading_t'(int'(last_reading[pixel]) + delta);
  endfunction

  function automatic lin_result_t pixel_result(int pixel, logic [SUM_W-1:0] closed_sum);
    return linearize(closed_sum, TRIM_A >> trim[pixel], TRIM_INV_A << trim[pixel], dark_rate[pixel],
                     TEMP_SCALE);
  endfunction

  // beats on the slot grid
  typedef struct {
    bit valid;
    bit sof;
    bit resync;
    bit closing;
    int beat;
    logic [BEAT_W-1:0] data;
  } slot_t;

  slot_t plan [$];
  int read_count = 0;
  int gap_percent = 3;

  // results due, one entry per beat of a closing read
  typedef struct {
    int beat;
    int arrival;
    logic [READINGS*RESULT_W-1:0] results;
  } due_t;

  due_t due [$];
  int beats_sent = 0;
  int results_compared = 0;
  int latency = -1;

  task automatic plan_gap(int slots);
    slot_t gap;
    gap.valid = 1'b0;
    gap.data = '0;
    for (int s = 0; s < slots; s++)
      plan.push_back(gap);
  endtask

  // one read of 512 beats, with a few gaps of whole slots
  task automatic plan_read(bit sof, bit resync);
    bit closing;
    closing = sof && !resync;
    for (int b = 0; b < BEATS_PER_READ; b++) begin
      slot_t beat;
      beat.valid = 1'b1;
      beat.sof = sof && b == 0;
      beat.resync = resync;
      beat.closing = closing;
      beat.beat = b;
      for (int r = 0; r < READINGS; r++) begin
        int pixel;
        pixel = READINGS * b + r;
        last_reading[pixel] = next_reading(pixel, read_count);
        beat.data[READING_W*r +: READING_W] = last_reading[pixel];
      end
      plan.push_back(beat);
      if (random_below(100) < gap_percent)
        plan_gap(1 + random_below(4));
    end
    read_count++;
  endtask

  // reference update at the beat's arrival
  function automatic void apply_beat(slot_t beat);
    due_t entry;
    entry.beat = beat.beat;
    entry.arrival = cycle;
    entry.results = '0;
    for (int r = 0; r < READINGS; r++) begin
      int pixel;
      pixel_update_t update;
      lin_result_t lin;
      pixel = READINGS * beat.beat + r;
      update = pixel_update(pixel_state[pixel], beat.data[READING_W*r +: READING_W], beat.closing,
                            beat.resync);
      if (update.closed) begin
        lin = pixel_result(pixel, update.closed_sum);
        entry.results[RESULT_W*r +: RESULT_W] = lin.result;
      end
      pixel_state[pixel] = update.state;
    end
    if (beat.closing)
      due.push_back(entry);
    beats_sent++;
  endfunction

  // Inputs change on the falling edge, since the partition's flops sit behind
  // its root clock gate. wake is 1 in the last cycle of the slot before a beat.
  task automatic run_plan();
    for (int s = 0; s < plan.size(); s++) begin
      for (int c = 0; c < SLOT_CYCLES; c++) begin
        @(negedge core_clk);
        beat_valid <= plan[s].valid && c == 0;
        beat_sof <= plan[s].valid && c == 0 && plan[s].sof;
        beat_resync <= plan[s].valid && c == 0 && plan[s].resync;
        beat_data <= (plan[s].valid && c == 0) ? plan[s].data : '0;
        wake <= c == SLOT_CYCLES - 1 && s + 1 < plan.size() && plan[s+1].valid;
        if (plan[s].valid && c == 0)
          apply_beat(plan[s]);
      end
    end
    plan.delete();
  endtask

  // configuration request, held until its acknowledge
  task automatic cfg_request(logic [1:0] kind, logic [9:0] index, logic [63:0] data);
    @(negedge core_clk);
    cfg_valid <= 1'b1;
    cfg_addr <= {kind, index};
    cfg_data <= data;
    do
      @(negedge core_clk);
    while (cfg_ack !== 1'b1);
    cfg_valid <= 1'b0;
    cfg_addr <= '0;
    cfg_data <= '0;
  endtask

  // output order
  int out_position = 0;
  int last_out_cycle = 0;

  function automatic string which_pixel(due_t entry, logic [RESULT_W-1:0] value);
    for (int r = 0; r < READINGS; r++)
      if (entry.results[RESULT_W*r +: RESULT_W] == value)
        return $sformatf("the result of pixel 8b+%0d", r);
    return "no result of this beat";
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown({res_valid, part_flag}))
        fail("res_valid or part_flag unknown");
      if (part_flag != '0)
        fail($sformatf("part_flag %b in a run without faults or clamps", part_flag));
      if (res_valid === 1'b1) begin
        if (due.size() == 0) begin
          fail("res_valid without a closing beat");
        end
        else begin
          due_t entry;
          entry = due[0];
          if (out_position == 0) begin
            if (latency < 0)
              latency = cycle - entry.arrival;
            else if (cycle - entry.arrival != latency)
              fail($sformatf("beat %0d: first result %0d cycles after its arrival, earlier beats %0d",
                             entry.beat, cycle - entry.arrival, latency));
          end
          else if (cycle != last_out_cycle + 1) begin
            fail($sformatf("beat %0d: gap before result cycle %0d of %0d", entry.beat, out_position,
                           SLOT_CYCLES));
          end
          if (res_sof !== (entry.beat == 0 && out_position == 0))
            fail($sformatf("beat %0d result cycle %0d: res_sof %b", entry.beat, out_position, res_sof));
          for (int lane = 0; lane < LANES; lane++) begin
            int r;
            logic [RESULT_W-1:0] expected;
            logic [RESULT_W-1:0] seen;
            r = LANES * out_position + lane;
            expected = entry.results[RESULT_W*r +: RESULT_W];
            seen = res_data[RESULT_W*lane +: RESULT_W];
            if (seen !== expected)
              fail($sformatf("beat %0d result cycle %0d lane %0d: expected pixel 8b+%0d (%0d), got %0d, %s",
                             entry.beat, out_position, lane, r, expected, seen, which_pixel(entry, seen)));
            results_compared++;
          end
          last_out_cycle = cycle;
          out_position++;
          if (out_position == SLOT_CYCLES) begin
            out_position = 0;
            void'(due.pop_front());
          end
        end
      end
    end
  end

  // watchdog
  string phase = "reset";

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d cycles, in the %s", WATCHDOG_CYCLES, phase);
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 64'(seed);
    for (int p = 0; p < PIXELS; p++) begin
      pixel_state[p] = fresh_pixel();
      last_reading[p] = reading_t'(random_below(64));
      dark_rate[p] = 11'(random_below(4));
      trim[p] = 4'(random_below(TRIMS));
    end

    // reset and clear sweep
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (SWEEP_CYCLES + 4) @(negedge core_clk);

    // Calibration words in the host's numbering, which the Interface chapter
    // gives for two lanes. One lane keeps it.
    for (int word = 0; word < CAL_WORDS; word++) begin
      logic [63:0] fields;
      phase = $sformatf("write of calibration word %0d", word);
      for (int k = 0; k < FIELDS; k++) begin
        int pixel;
        pixel = cal_pixel(word, k);
        fields[16*k +: 16] = {1'b0, trim[pixel], dark_rate[pixel]};
      end
      cfg_request(CFG_CAL, 10'(word), fields);
    end

    // trim table and temperature, then a commit that loads at the first read
    phase = "trim table and temperature writes";
    for (int entry = 0; entry < TRIMS; entry++)
      cfg_request(CFG_TRIM, 10'(entry), {TRIM_INV_A << entry, TRIM_A >> entry});
    cfg_request(CFG_TEMP, 10'd0, 64'(TEMP_SCALE));
    fork
      cfg_request(CFG_COMMIT, 10'd0, 64'd0);
    join_none

    // a resynchronizing read, two frames of one read, one of three reads, one
    // of two reads and one of one read
    phase = "readout";
    plan_gap(2);
    plan_read(1'b1, 1'b1);
    plan_read(1'b1, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_read(1'b0, 1'b0);
    plan_read(1'b0, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_read(1'b0, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_gap(1);
    run_plan();
    phase = "drain";
    repeat (PART_LATENCY + 4 * SLOT_CYCLES) @(negedge core_clk);

    if (cfg_valid)
      fail("commit not acknowledged");
    if (due.size() != 0 || out_position != 0)
      fail($sformatf("%0d closing beats without their %0d results, %0d cycles of the first one seen",
                     due.size(), SLOT_CYCLES, out_position));
    $display("LANES %0d, beats %0d, results compared %0d, first result %0d cycles after its beat",
             LANES, beats_sent, results_compared, latency);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

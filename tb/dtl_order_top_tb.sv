module dtl_order_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dtl_pkg::*;
  import dtl_ref_pkg::*;

  localparam int PIXELS = PIXELS_PER_PARTITION;
  localparam real RD_PERIOD_NS = 3.030;
  localparam int RESET_RD_CYCLES = 40;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int ERROR_PRINT_LIMIT = 10;

  // inputs change a short time after the launching edge, never on it
  localparam real DRIVE_DELAY_NS = 0.1;

  localparam int CAL_WORDS = PIXELS / 4;
  localparam int FIELDS = 4;
  localparam logic [2:0] ALL_PARTITIONS = 3'd7;

  // Trim entries 0 to 3 hold a = 2^-12 to 2^-15 with their exact 1/a. The
  // dead-time correction of a frame of one read then stays below one count,
  // and a frame of three reads stays below the clamp. The temperature scale
  // is 1.0.
  localparam int TRIMS = 4;
  localparam logic [31:0] TRIM_A = 32'h0400_0000;
  localparam logic [31:0] TRIM_INV_A = 32'h0001_0000;
  localparam logic [15:0] TEMP_SCALE = 16'h1000;

  // ports
  logic rd_clk = 1'b0;
  logic rd_rst_n = 1'b0;
  logic [PARTITIONS-1:0] rd_valid = '0;
  logic [PARTITIONS-1:0] rd_sof = '0;
  logic [PARTITIONS*BEAT_W-1:0] rd_data = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [CMD_W-1:0] cmd_data = '0;
  logic cmd_ready;
  logic out_valid;
  logic out_sof;
  logic [OUT_W-1:0] out_data;
  logic [FLAG_W-1:0] safety_flag;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  katherine_dtl dut (
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_valid    (rd_valid),
    .rd_sof      (rd_sof),
    .rd_data     (rd_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data),
    .safety_flag (safety_flag),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real period_ns = 0.714;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(RD_PERIOD_NS / 4.0);
    forever begin
      #(RD_PERIOD_NS / 2.0) rd_clk = ~rd_clk;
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
      $display("ERROR %s [%0.3f ns]", message, $realtime);
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[63:32] % 32'(limit));
  endfunction

  // pixel state of the specification per partition, and the calibration
  // that every partition shares
  pixel_state_t pixel_state [PARTITIONS][PIXELS];
  reading_t last_reading [PARTITIONS][PIXELS];
  logic [10:0] dark_rate [PIXELS];
  logic [3:0] trim [PIXELS];

  // Within one beat the eight differences are 3 to 6 above distinct
  // multiples of 8, and so are those of the six partitions at one pixel. The
  // dark rates are 0 to 3. A result in the wrong place of a frame of one read
  // therefore never equals the one expected there.
  function automatic reading_t next_reading(int partition, int pixel, int read);
    int delta;
    delta = 8 * ((pixel + read + partition) % READINGS) + 3 + random_below(4);
    return reading_t'(int'(last_reading[partition][pixel]) + delta);
  endfunction

  function automatic lin_result_t pixel_result(int pixel, logic [SUM_W-1:0] closed_sum);
    return linearize(closed_sum, TRIM_A >> trim[pixel], TRIM_INV_A << trim[pixel], dark_rate[pixel],
                     TEMP_SCALE);
  endfunction

  // readout, one entry per rd_clk cycle
  typedef struct {
    bit valid;
    bit sof;
    bit resync;
    bit closing;
    int beat;
    logic [PARTITIONS*BEAT_W-1:0] data;
  } rd_cycle_t;

  rd_cycle_t plan [$];
  int read_count = 0;
  int gap_percent = 3;
  int beat_step = 1;

  // results due, one entry per beat of a closing read
  typedef struct {
    int beat;
    logic [PARTITIONS*READINGS*RESULT_W-1:0] results;
  } due_t;

  due_t due [$];
  int beats_sent = 0;
  int results_compared = 0;
  bit readout_started = 1'b0;

  task automatic plan_idle(int cycles);
    rd_cycle_t idle;
    idle.valid = 1'b0;
    idle.data = '0;
    for (int c = 0; c < cycles; c++)
      plan.push_back(idle);
  endtask

  // one read of 512 beats, beat_step rd_clk cycles apart and a few further gaps
  task automatic plan_read(bit sof, bit resync);
    for (int b = 0; b < BEATS_PER_READ; b++) begin
      rd_cycle_t beat;
      beat.valid = 1'b1;
      beat.sof = sof && b == 0;
      beat.resync = resync;
      beat.closing = sof && !resync;
      beat.beat = b;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < READINGS; r++) begin
          int pixel;
          pixel = READINGS * b + r;
          last_reading[p][pixel] = next_reading(p, pixel, read_count);
          beat.data[BEAT_W*p + READING_W*r +: READING_W] = last_reading[p][pixel];
        end
      end
      plan.push_back(beat);
      plan_idle(beat_step - 1);
      if (random_below(100) < gap_percent)
        plan_idle(1 + random_below(4));
    end
    read_count++;
  endtask

  // reference update as the beat is written
  function automatic void apply_beat(rd_cycle_t beat);
    due_t entry;
    entry.beat = beat.beat;
    entry.results = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < READINGS; r++) begin
        int pixel;
        pixel_update_t update;
        lin_result_t lin;
        pixel = READINGS * beat.beat + r;
        update = pixel_update(pixel_state[p][pixel], beat.data[BEAT_W*p + READING_W*r +: READING_W],
                              beat.closing, beat.resync);
        if (update.closed) begin
          lin = pixel_result(pixel, update.closed_sum);
          entry.results[RESULT_W*(READINGS*p + r) +: RESULT_W] = lin.result;
        end
        pixel_state[p][pixel] = update.state;
      end
    end
    if (beat.closing)
      due.push_back(entry);
    beats_sent++;
  endfunction

  task automatic run_plan();
    for (int c = 0; c < plan.size(); c++) begin
      @(posedge rd_clk);
      #(DRIVE_DELAY_NS);
      rd_valid <= {PARTITIONS{plan[c].valid}};
      rd_sof <= {PARTITIONS{plan[c].valid && plan[c].sof}};
      rd_data <= plan[c].data;
      if (plan[c].valid)
        apply_beat(plan[c]);
    end
    @(posedge rd_clk);
    #(DRIVE_DELAY_NS);
    rd_valid <= '0;
    rd_sof <= '0;
    rd_data <= '0;
    plan.delete();
  endtask

  // command words, taken at the edge after a cycle with cmd_ready 1
  task automatic send_word(logic [CMD_W-1:0] word);
    @(negedge core_clk);
    cmd_valid <= 1'b1;
    cmd_data <= word;
    while (cmd_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    cmd_valid <= 1'b0;
    cmd_data <= '0;
  endtask

  // output order
  int out_position = 0;
  int last_out_cycle = 0;

  function automatic string which_pixel(due_t entry, int partition, logic [RESULT_W-1:0] value);
    for (int r = 0; r < READINGS; r++)
      if (entry.results[RESULT_W*(READINGS*partition + r) +: RESULT_W] == value)
        return $sformatf("the result of pixel 8b+%0d", r);
    return "no result of this beat";
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown({out_valid, safety_flag}))
        fail("out_valid or safety_flag unknown");
      if (readout_started && safety_flag != '0)
        fail($sformatf("safety_flag %b in a run without faults or clamps", safety_flag));
      if (!readout_started && (safety_flag & ~(FLAG_W'(1) << FLAG_FRAMING)) != '0)
        fail($sformatf("safety_flag %b after reset", safety_flag));
      if (out_valid === 1'b1) begin
        if (due.size() == 0) begin
          fail("out_valid without a closing beat");
        end
        else begin
          due_t entry;
          entry = due[0];
          if (out_position > 0 && cycle != last_out_cycle + 1)
            fail($sformatf("beat %0d: gap before output cycle %0d of %0d", entry.beat, out_position,
                           SLOT_CYCLES));
          if (out_sof !== (entry.beat == 0 && out_position == 0))
            fail($sformatf("beat %0d output cycle %0d: out_sof %b", entry.beat, out_position, out_sof));
          for (int p = 0; p < PARTITIONS; p++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              int r;
              int slot;
              logic [RESULT_W-1:0] expected;
              logic [RESULT_W-1:0] seen;
              r = LANES * out_position + lane;
              slot = LANES * p + lane;
              expected = entry.results[RESULT_W*(READINGS*p + r) +: RESULT_W];
              seen = out_data[RESULT_W*slot +: RESULT_W];
              if (seen !== expected)
                fail($sformatf("beat %0d output cycle %0d slot %0d: expected partition %0d pixel 8b+%0d (%0d), got %0d, %s",
                               entry.beat, out_position, slot, p, r, expected, seen, which_pixel(entry, p, seen)));
              results_compared++;
            end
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
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog after %0.0f ns, in the %s", WATCHDOG_NS, phase);
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 64'(seed);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        pixel_state[p][pixel] = fresh_pixel();
        last_reading[p][pixel] = reading_t'(random_below(64));
      end
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      dark_rate[pixel] = 11'(random_below(4));
      trim[pixel] = 4'(random_below(TRIMS));
    end

    // One lane takes a beat per slot of SLOT_CYCLES core cycles, so beats are
    // written no faster than that.
    beat_step = int'($ceil(real'(SLOT_CYCLES) * period_ns / RD_PERIOD_NS));

    // both resets, then the sweep wait
    repeat (RESET_RD_CYCLES) @(posedge rd_clk);
    #(DRIVE_DELAY_NS);
    rd_rst_n <= 1'b1;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    while (cmd_ready !== 1'b1)
      @(negedge core_clk);

    // Calibration words in the numbering of the Interface chapter, which is
    // given for two lanes. One lane keeps it.
    for (int word = 0; word < CAL_WORDS; word++) begin
      logic [63:0] fields;
      phase = $sformatf("write of calibration word %0d", word);
      for (int k = 0; k < FIELDS; k++) begin
        int pixel;
        pixel = cal_pixel(word, k);
        fields[16*k +: 16] = {1'b0, trim[pixel], dark_rate[pixel]};
      end
      send_word(cal_write_header(ALL_PARTITIONS, word));
      send_word(fields[31:0]);
      send_word(fields[63:32]);
    end

    // trim table and temperature of every partition, then a commit that loads
    // at the first read
    phase = "trim table and temperature writes";
    for (int entry = 0; entry < TRIMS; entry++) begin
      send_word(trim_write_header(ALL_PARTITIONS, entry));
      send_word(TRIM_A >> entry);
      send_word(TRIM_INV_A << entry);
    end
    send_word(temp_write_header(ALL_PARTITIONS, TEMP_SCALE));
    send_word(commit_header());
    repeat (100) @(negedge core_clk);

    // a resynchronizing read, two frames of one read, one of three reads, one
    // of two reads and one of one read
    phase = "readout";
    readout_started = 1'b1;
    plan_read(1'b1, 1'b1);
    plan_read(1'b1, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_read(1'b0, 1'b0);
    plan_read(1'b0, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_read(1'b0, 1'b0);
    plan_read(1'b1, 1'b0);
    plan_read(1'b1, 1'b0);
    run_plan();
    phase = "drain";
    repeat (LATENCY + 40 * SLOT_CYCLES) @(negedge core_clk);

    if (due.size() != 0 || out_position != 0)
      fail($sformatf("%0d closing beats without their %0d output beats, %0d cycles of the first one seen",
                     due.size(), SLOT_CYCLES, out_position));
    $display("LANES %0d, beats %0d, one beat every %0d rd_clk cycles, results compared %0d",
             LANES, beats_sent, beat_step, results_compared);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

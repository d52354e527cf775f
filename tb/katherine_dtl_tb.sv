module katherine_dtl_tb;

  import dtl_pkg::*;
  import dtl_ref_pkg::*;

  localparam int CHANNELS = PARTITIONS;
  localparam int SLOTS = 2 * PARTITIONS;
  localparam int OUT_DATA_W = SLOTS * RESULT_W;
  localparam int PIXELS = PIXELS_PER_PARTITION;
  localparam int CAL_WORDS = 1024;
  localparam int TRIM_ENTRIES = 16;
  localparam logic [5:0] ALL = 6'h3f;

  // four output beats per readout beat, SLOT_CYCLES / 4 cycles apart
  localparam int OUT_BEATS = READINGS / 2;
  localparam int OUT_SPACING = SLOT_CYCLES / OUT_BEATS;

  // From the input register edge to the pop, one rd_clk period to the FIFO
  // write, three cycles to the second synchronizer flop and up to a slot of
  // wait take 11.24 cycles at 330 MHz. With the sampling edge after LATENCY
  // that stays within CROSSING_CYCLES + SLOT_CYCLES.
  localparam int CROSSING_CYCLES = 5 + SLOT_CYCLES;
  localparam int SWEEP_EDGES = 293;
  localparam int BOUND_CYCLES = LATENCY + CROSSING_CYCLES + SLOT_CYCLES;

  // The latency run locks rd_clk to two slots, so the input register waits
  // 8 core cycles for the FIFO write instead of 4.24.
  localparam int LOCKED_EXTRA_CYCLES = 2 * SLOT_CYCLES - 4;

  // The channel flag of a popped word is at the pins four cycles after the
  // pop: framing in the cycle after it, then three registers.
  localparam int CHANNEL_FLAG_CYCLES = 4;
  localparam int LATENCY_LIMIT = 56;

  // Commands and calibration writes closer than these to a frame start or
  // to a beat's lookup are ambiguous by the specification.
  localparam int COMMIT_GUARD_CYCLES = 48;
  localparam int CAL_GUARD_BEFORE_CYCLES = 32;
  localparam int RD_SYNC_CYCLES = 4;

  // clocks

  real core_period_ns = 0.714;
  real rd_period_ns = 3.030;
  logic core_clk = 1'b0;
  logic rd_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  real rd_phase_ns;

  // Locked, each rd_clk edge falls rd_lock_offset_ns after every
  // SLOT_CYCLES-th core edge, so that every beat meets the slot grid in the
  // same phase.
  bit rd_locked = 1'b0;
  real rd_lock_offset_ns = 0.3;

  initial begin
    rd_phase_ns = 0.1 + 2.0 * real'(seed_value() % 1000) / 1000.0;
    #(rd_phase_ns);
    forever begin
      if (rd_locked) begin
        repeat (SLOT_CYCLES)
          @(posedge core_clk);
        #(rd_lock_offset_ns);
      end
      else begin
        #(rd_period_ns / 2.0);
      end
      rd_clk = ~rd_clk;
    end
  end

  function automatic int seed_value();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  // The time goes through a real variable, because the simulator rounds
  // $realtime to whole units inside a wider expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint core_ps(int cycles);
    return longint'(real'(cycles) * core_period_ns * 1000.0);
  endfunction

  function automatic int bound_cycles();
    return BOUND_CYCLES + (rd_locked ? LOCKED_EXTRA_CYCLES : 0);
  endfunction

  // design

  logic core_rst_n = 1'b1;
  logic rd_rst_n = 1'b1;
  logic [CHANNELS-1:0] rd_valid = '0;
  logic [CHANNELS-1:0] rd_sof = '0;
  logic [CHANNELS*BEAT_W-1:0] rd_data = '0;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_ready;
  logic out_valid;
  logic out_sof;
  logic [OUT_DATA_W-1:0] out_data;
  logic [FLAG_W-1:0] safety_flag;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Inputs change a short time after the launching edge, never on it. The
  // simulator ordered a change on the edge differently in two builds of the
  // same RTL, so the design took a beat on the launching edge in one and on
  // the next rd_clk edge in the other. The delay stays under the 0.2 ns at
  // which the reset tasks overwrite rd_sof.
  localparam real DRIVE_DELAY_NS = 0.1;

  katherine_dtl dut (
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_sof(rd_sof),
    .rd_data(rd_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .safety_flag(safety_flag),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting

  bit verbose = $test$plusargs("verbose");

  function automatic void note(string message);
    if (verbose)
      $display("NOTE %0.3f ns: %s", real'(now_ps()) / 1000.0, message);
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns: %s", real'(now_ps()) / 1000.0, message);
  endfunction

  function automatic void bench_error(string message);
    $display("BENCH FAIL stimulus outside the specification's defined cases: %s", message);
    $finish;
  endfunction

  // stimulus random numbers

  logic [63:0] prng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random_word();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // reference: pixel state, calibration and configuration

  typedef enum int {
    READ_CLOSING,
    READ_ACCUMULATE,
    READ_RESYNC
  } read_kind_e;

  typedef struct packed {
    logic [PARTITIONS-1:0][TRIM_ENTRIES-1:0][31:0] a;
    logic [PARTITIONS-1:0][TRIM_ENTRIES-1:0][31:0] inv_a;
    logic [PARTITIONS-1:0][15:0] temp_scale;
    logic [PARTITIONS-1:0] known;
  } config_t;

  pixel_state_t pixel [PARTITIONS][PIXELS];
  logic [63:0] cal_word [PARTITIONS][CAL_WORDS];
  logic [63:0] cal_previous [PARTITIONS][CAL_WORDS];
  bit cal_known [PARTITIONS][CAL_WORDS];
  bit cal_previous_known [PARTITIONS][CAL_WORDS];
  longint cal_written_ps [PARTITIONS][CAL_WORDS];

  config_t shadow;
  config_t epochs [$];

  // readout side of the reference

  bit drop = 1'b1;
  bit sweep_pending = 1'b1;
  bit core_in_reset = 1'b1;
  bit rd_in_reset = 1'b1;
  int beat_count = 0;
  read_kind_e read_kind = READ_RESYNC;
  longint rd_release_ps = 0;
  longint sweep_done_ps = 0;
  longint last_dropped_sof_ps = -1;
  longint last_frame_start_ps = -1;

  // accept times of the headers of a stream of three-word packets
  bit header_watch = 1'b0;
  int watched_words = 0;
  longint header_ps [$];

  // commands of the reference

  bit commit_pending = 1'b0;
  longint commit_ps = 0;
  logic [31:0] packet [$];
  logic [31:0] held_words [$];
  int payload_left = 0;

  // pop latency: spans from the input register edge to the last output beat
  // with rd_clk locked, and the crossing of one marker beat whose channel
  // flag shows its pop
  longint locked_spans_ps [$];
  longint marker_written_ps = -1;
  longint marker_flag_ps = -1;
  longint marker_out_ps = -1;
  int pop_latency_min = 1 << 30;
  int pop_latency_max = 0;
  int pop_latency_beats = 0;

  // expected output, one entry per readout beat of a closing read
  typedef struct packed {
    longint written_ps;
    int beat;
    int epoch;
    logic frame_start;
    logic optional;
    logic late;
    logic [PARTITIONS-1:0] has_data;
    logic [PARTITIONS-1:0][READINGS-1:0][SUM_W-1:0] closed_sum;
    logic [PARTITIONS-1:0][READINGS-1:0] closed;
  } closing_beat_t;

  closing_beat_t expected [$];
  int out_group_index = 0;

  // flag counters
  int flag_seen [FLAG_W];
  int flag_low [FLAG_W];
  int flag_high [FLAG_W];

  function automatic void expect_flag(int bit_index, int low, int high);
    flag_low[bit_index] += low;
    flag_high[bit_index] += high;
  endfunction

  // configuration execution

  function automatic void reset_reference();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int n = 0; n < PIXELS; n++)
        pixel[p][n] = fresh_pixel();
      for (int w = 0; w < CAL_WORDS; w++) begin
        cal_known[p][w] = 1'b0;
        cal_previous_known[p][w] = 1'b0;
        cal_written_ps[p][w] = 0;
      end
    end
    shadow = '0;
    epochs.push_back(shadow);
    commit_pending = 1'b0;
    packet.delete();
    held_words.delete();
    payload_left = 0;
  endfunction

  function automatic void write_cal(int p, int word, logic [63:0] value);
    logic [63:0] stored;
    for (int k = 0; k < 4; k++)
      stored[16*k+:16] = cal_field(value[16*k+:11], value[16*k+11+:4]);
    cal_previous[p][word] = cal_word[p][word];
    cal_previous_known[p][word] = cal_known[p][word];
    cal_word[p][word] = stored;
    cal_known[p][word] = 1'b1;
    cal_written_ps[p][word] = now_ps();
  endfunction

  function automatic void execute_packet();
    logic [3:0] opcode;
    logic [2:0] target;
    opcode = packet[0][31:28];
    target = packet[0][27:25];
    if (opcode == OP_COMMIT) begin
      commit_pending = 1'b1;
      commit_ps = now_ps();
      if (last_frame_start_ps >= 0 && commit_ps - last_frame_start_ps < core_ps(COMMIT_GUARD_CYCLES + bound_cycles()))
        bench_error("COMMIT too close after a frame start");
      return;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (target != 3'd7 && int'(target) != p)
        continue;
      case (opcode)
        OP_CAL_WRITE: write_cal(p, int'(packet[0][9:0]), {packet[2], packet[1]});
        OP_TRIM_WRITE: begin
          shadow.a[p][packet[0][3:0]] = packet[1];
          shadow.inv_a[p][packet[0][3:0]] = packet[2];
        end
        OP_TEMP_WRITE: begin
          shadow.temp_scale[p] = packet[0][15:0];
          shadow.known[p] = 1'b1;
        end
        default: ;
      endcase
    end
  endfunction

  // A word after a COMMIT is held until the load, because packets execute
  // in order and the COMMIT completes only at the load.
  function automatic void command_word(logic [31:0] word);
    if (commit_pending) begin
      held_words.push_back(word);
      return;
    end
    if (payload_left == 0) begin
      if (!header_ok(word)) begin
        expect_flag(FLAG_COMMAND, 1, 1);
        return;
      end
      packet.delete();
      packet.push_back(word);
      payload_left = payload_words(word[31:28]);
    end
    else begin
      packet.push_back(word);
      payload_left--;
    end
    if (payload_left == 0)
      execute_packet();
  endfunction

  function automatic void load_active();
    logic [31:0] words [$];
    epochs.push_back(shadow);
    commit_pending = 1'b0;
    words = held_words;
    held_words.delete();
    foreach (words[i])
      command_word(words[i]);
  endfunction

  // readout processing

  function automatic logic [5:0] reading_of(logic [CHANNELS*BEAT_W-1:0] data, int c, int r);
    return data[BEAT_W*c+READING_W*r+:READING_W];
  endfunction

  function automatic void start_drop(string reason);
    drop = 1'b1;
  endfunction

  function automatic void process_beat(logic [CHANNELS-1:0] valid, logic [CHANNELS-1:0] sof,
                                       logic [CHANNELS*BEAT_W-1:0] data);
    bit valid_mismatch;
    bit sof_mismatch;
    bit frame_start;
    closing_beat_t entry;

    if (valid == '0)
      return;
    valid_mismatch = valid != ALL;
    sof_mismatch = sof != '0 && sof != ALL;

    // beats in reset, in the release synchronizer or in the sweep
    if (core_in_reset || rd_in_reset || sweep_pending) begin
      if (sof != '0)
        last_dropped_sof_ps = now_ps();
      return;
    end
    if (now_ps() - rd_release_ps < longint'(RD_SYNC_CYCLES * rd_period_ns * 1000.0) && sof != '0)
      bench_error("rd_sof inside the readout reset synchronizer");
    if (now_ps() - sweep_done_ps < core_ps(16) && sof != '0)
      bench_error("rd_sof at the end of the clear sweep");

    if (valid_mismatch || sof_mismatch)
      expect_flag(FLAG_CHANNEL, 1, 1);
    if (sof_mismatch) begin
      start_drop("sof mismatch");
      return;
    end

    frame_start = sof == ALL;
    if (drop) begin
      if (!frame_start || valid_mismatch)
        return;
      drop = 1'b0;
      read_kind = READ_RESYNC;
      beat_count = 0;
      last_frame_start_ps = now_ps();
      check_commit_guard();
      if (commit_pending)
        load_active();
    end
    else if (frame_start) begin
      if (beat_count != 0) begin
        expect_flag(FLAG_FRAMING, 1, 1);
        start_drop("sof at a nonzero count");
        return;
      end
      read_kind = READ_CLOSING;
      last_frame_start_ps = now_ps();
      check_commit_guard();
      if (commit_pending)
        load_active();
    end
    else if (beat_count == 0) begin
      read_kind = READ_ACCUMULATE;
    end

    entry = '0;
    entry.written_ps = now_ps();
    entry.beat = beat_count;
    entry.epoch = epochs.size() - 1;
    entry.frame_start = frame_start && read_kind == READ_CLOSING;
    entry.has_data = valid;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!valid[p])
        continue;
      for (int r = 0; r < READINGS; r++) begin
        pixel_update_t update;
        int n;
        n = READINGS * beat_count + r;
        if (read_kind == READ_CLOSING && pixel[p][n].fresh)
          bench_error("fresh pixel in a closing read");
        update = pixel_update(pixel[p][n], reading_of(data, p, r),
                              read_kind == READ_CLOSING, read_kind == READ_RESYNC);
        pixel[p][n] = update.state;
        entry.closed[p][r] = update.closed;
        entry.closed_sum[p][r] = update.closed_sum;
      end
    end
    if (read_kind == READ_CLOSING)
      expected.push_back(entry);

    beat_count = (beat_count + 1) % BEATS_PER_READ;
    if (valid_mismatch && rd_locked && read_kind == READ_CLOSING)
      marker_written_ps = now_ps();
    if (valid_mismatch)
      start_drop("valid mismatch");
  endfunction

  function automatic void check_commit_guard();
    if (commit_pending && now_ps() - commit_ps < core_ps(COMMIT_GUARD_CYCLES))
      bench_error("COMMIT too close before a frame start");
  endfunction


  // resets as the reference sees them

  longint core_assert_ps = 0;
  int core_edges_in_reset = 0;
  int rd_edges_in_reset = 0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    sweep_pending = 1'b1;
    core_assert_ps = now_ps();
    start_drop("core reset");
  end

  always @(negedge rd_rst_n) begin
    rd_in_reset = 1'b1;
    start_drop("readout reset");
    foreach (expected[i])
      if (expected[i].written_ps > now_ps() - core_ps(CROSSING_CYCLES + SLOT_CYCLES + 1))
        expected[i].optional = 1'b1;
  end

  // The beat at the first edge after the release is still dropped.
  always @(posedge rd_clk) begin
    if (!rd_rst_n || !core_rst_n)
      rd_edges_in_reset++;
    process_beat(rd_valid, rd_sof, rd_data);
    if (rd_in_reset && rd_rst_n) begin
      rd_in_reset = 1'b0;
      rd_release_ps = now_ps();
    end
  end

  // core side monitors

  int core_cycle = 0;
  int core_release_cycle = 0;
  int core_reset_age = 0;
  bit counting_flags = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n || !rd_rst_n)
      core_edges_in_reset++;
    if (!core_rst_n) begin
      core_reset_age++;
      // beats in flight are lost after the edge that the reset meets
      if (core_reset_age == 2) begin
        while (expected.size() > 0)
          discard_head();
        out_group_index = 0;
        reset_reference();
      end
    end
    else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_cycle = core_cycle;
      end
      core_reset_age = 0;
    end

    // no transfer accepted in reset or in the sweep
    if (core_reset_age >= 2) begin
      if (cmd_ready !== 1'b0)
        fail("cmd_ready not 0 during the core reset");
      if (out_valid !== 1'b0)
        fail("out_valid not 0 during the core reset");
    end
    if (!core_in_reset && sweep_pending && cmd_ready === 1'b1) begin
      if (core_cycle - core_release_cycle < SWEEP_EDGES)
        fail($sformatf("cmd_ready rose %0d cycles after the core reset, before the sweep ended",
                       core_cycle - core_release_cycle));
      sweep_pending = 1'b0;
      sweep_done_ps = now_ps();
      if (last_dropped_sof_ps >= 0 && sweep_done_ps - last_dropped_sof_ps < core_ps(16))
        bench_error("rd_sof at the end of the clear sweep");
    end

    if (core_rst_n && cmd_valid && cmd_ready === 1'b1) begin
      if (header_watch && watched_words % 3 == 0)
        header_ps.push_back(now_ps());
      watched_words++;
      command_word(cmd_data);
    end

    if (marker_written_ps >= 0 && marker_flag_ps < 0 && safety_flag[FLAG_CHANNEL] === 1'b1)
      marker_flag_ps = now_ps();

    if (counting_flags)
      for (int i = 0; i < FLAG_W; i++)
        if (safety_flag[i] === 1'b1)
          flag_seen[i]++;
        else if (safety_flag[i] !== 1'b0)
          fail($sformatf("safety_flag[%0d] unknown", i));
  end

  // command driver

  logic [31:0] cmd_words [$];
  int cmd_gap_percent = 0;

  always @(posedge core_clk) begin
    logic next_valid;
    logic [31:0] next_data;
    next_valid = cmd_valid;
    next_data = cmd_data;
    if (!cmd_valid || cmd_ready === 1'b1) begin
      next_valid = 1'b0;
      if (cmd_words.size() > 0 && random_below(100) >= cmd_gap_percent) begin
        next_valid = 1'b1;
        next_data = cmd_words.pop_front();
      end
    end
    #(DRIVE_DELAY_NS);
    cmd_valid = next_valid;
    cmd_data = next_data;
  end

  task automatic send_word(logic [31:0] word);
    cmd_words.push_back(word);
  endtask

  task automatic cal_write(int partition, int word, logic [63:0] value);
    send_word(cal_write_header(3'(partition), word));
    send_word(value[31:0]);
    send_word(value[63:32]);
  endtask

  task automatic trim_write(int partition, int entry, logic [31:0] a, logic [31:0] inv_a);
    send_word(trim_write_header(3'(partition), entry));
    send_word(a);
    send_word(inv_a);
  endtask

  task automatic temp_write(int partition, logic [15:0] scale);
    send_word(temp_write_header(3'(partition), scale));
  endtask

  task automatic commit();
    send_word(commit_header());
  endtask

  task automatic wait_commands();
    note($sformatf("waiting for %0d command words", cmd_words.size()));
    while (cmd_words.size() > 0 || cmd_valid)
      @(posedge core_clk);
    repeat (4)
      @(posedge core_clk);
  endtask

  // output monitor

  longint out_last_ps = 0;
  bit choice_made [PARTITIONS][2];
  bit choice_new [PARTITIONS][2];
  int out_beats_seen = 0;
  int frame_beats = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int ambiguous_old = 0;
  int ambiguous_new = 0;

  // windows of sustained output for the fill figure
  longint frame_first_ps = 0;
  int frame_out_beats = 0;
  longint fill_cycles_total = 0;
  longint fill_beats_total = 0;
  bit fill_measure = 1'b0;


  // calibration word as seen by the read of a beat written at written_ps
  function automatic void cal_as_of(int p, int word, longint written_ps,
                                    output logic [63:0] first, output logic [63:0] second,
                                    output bit two, output bit known);
    longint age;
    first = cal_word[p][word];
    second = first;
    two = 1'b0;
    known = cal_known[p][word];
    if (!known)
      return;
    age = cal_written_ps[p][word] - written_ps;
    if (age > core_ps(bound_cycles())) begin
      first = cal_previous[p][word];
      second = first;
      known = cal_previous_known[p][word];
    end
    else if (age > -core_ps(CAL_GUARD_BEFORE_CYCLES)) begin
      first = cal_previous[p][word];
      two = cal_previous_known[p][word];
      known = two;
    end
  endfunction

  function automatic lin_result_t pixel_result(closing_beat_t entry, int p, int r, bit use_new);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [15:0] field;
    bit two;
    bit known;
    config_t values;
    lin_result_t outcome;

    cal_as_of(p, cal_word_of(READINGS * entry.beat + r), entry.written_ps, old_word, new_word, two, known);
    if (!known)
      bench_error("closing read of a calibration word that was never written");
    field = (use_new ? new_word : old_word) >> (16 * cal_field_of(READINGS * entry.beat + r));
    values = epochs[entry.epoch];
    if (!values.known[p])
      bench_error("closing read with no configuration loaded");
    outcome = linearize(entry.closed_sum[p][r], values.a[p][field[14:11]],
                                                values.inv_a[p][field[14:11]], field[10:0],
                                                values.temp_scale[p]);
    return outcome;
  endfunction

  function automatic bit word_ambiguous(closing_beat_t entry, int p, int r);
    logic [63:0] first;
    logic [63:0] second;
    bit two;
    bit known;
    cal_as_of(p, cal_word_of(READINGS * entry.beat + r), entry.written_ps, first, second, two, known);
    return two;
  endfunction

  int clamp_beats = 0;

  // pixels whose result an injected fault may change
  int mismatch_budget = 0;

  function automatic void check_out_beat();
    closing_beat_t entry;
    int latency_ps;
    int cycles;
    bit clamp_any;

    // optional tail of a readout reset that did not come out
    while (expected.size() > 0 && expected[0].optional && out_group_index == 0
           && !matches_first(expected[0]))
      discard_head();

    if (expected.size() == 0) begin
      fail($sformatf("output beat with no closing read behind it (sof %0b)", out_sof));
      return;
    end
    entry = expected[0];

    if (out_group_index > 0) begin
      cycles = int'((now_ps() - out_last_ps + core_ps(1) / 2) / core_ps(1));
      if (cycles != OUT_SPACING)
        fail($sformatf("output beats of readout beat %0d are %0d cycles apart", entry.beat, cycles));
    end
    else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        choice_made[p] = '{1'b0, 1'b0};
      end
    end

    if (out_sof !== (entry.frame_start && out_group_index == 0))
      fail($sformatf("out_sof %b on output beat %0d of readout beat %0d", out_sof, out_group_index, entry.beat));

    clamp_any = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < 2; j++) begin
        int r;
        int lane_word;
        logic [RESULT_W-1:0] seen;
        lin_result_t want;
        lin_result_t other;
        r = 2 * out_group_index + j;
        lane_word = r % 2;
        seen = out_data[RESULT_W*(2*p+j)+:RESULT_W];
        if (!entry.has_data[p]) begin
          if (seen !== '0)
            fail($sformatf("partition %0d pixel %0d of an empty beat gives %h, not 0", p, READINGS*entry.beat+r, seen));
          continue;
        end
        want = pixel_result(entry, p, r, 1'b1);
        if (word_ambiguous(entry, p, r)) begin
          other = pixel_result(entry, p, r, 1'b0);
          if (!choice_made[p][lane_word] && (seen === want.result) != (seen === other.result)) begin
            choice_made[p][lane_word] = 1'b1;
            choice_new[p][lane_word] = seen === want.result;
            if (seen === want.result)
              ambiguous_new++;
            else
              ambiguous_old++;
          end
          if (choice_made[p][lane_word] && !choice_new[p][lane_word])
            want = other;
        end
        if (seen !== want.result && mismatch_budget > 0) begin
          note($sformatf("partition %0d pixel %0d differs after an injected fault", p,
                         READINGS*entry.beat+r));
          mismatch_budget--;
          flag_low[FLAG_CLAMP]--;
          flag_high[FLAG_CLAMP]++;
          continue;
        end
        if (seen !== want.result)
          fail($sformatf("partition %0d pixel %0d beat %0d: result %h, expected %h (closed sum %0d)",
                         p, READINGS*entry.beat+r, entry.beat, seen, want.result, entry.closed_sum[p][r]));
        clamp_any |= want.clamp;
      end
    end
    if (clamp_any) begin
      expect_flag(FLAG_CLAMP, 1, 1);
      clamp_beats++;
    end

    // lane fill over whole closed frames
    if (entry.frame_start && out_group_index == 0) begin
      frame_first_ps = now_ps();
      frame_out_beats = 0;
    end
    frame_out_beats++;
    if (fill_measure && entry.beat == BEATS_PER_READ - 1 && out_group_index == OUT_BEATS - 1
        && frame_out_beats == BEATS_PER_READ * OUT_BEATS) begin
      fill_beats_total += frame_out_beats;
      fill_cycles_total += (now_ps() - frame_first_ps + core_ps(1) / 2) / core_ps(1) + 1;
    end

    out_last_ps = now_ps();
    out_beats_seen++;
    out_group_index++;
    if (out_group_index == OUT_BEATS) begin
      latency_ps = int'(now_ps() - entry.written_ps);
      cycles = int'((longint'(latency_ps) - 1) / core_ps(1));
      if (latency_ps > core_ps(bound_cycles()))
        fail($sformatf("readout beat %0d left %0d cycles after it was written, bound %0d",
                       entry.beat, cycles, bound_cycles()));
      if (latency_ps <= core_ps(LATENCY))
        fail($sformatf("readout beat %0d left after %0d cycles, below LATENCY %0d", entry.beat, cycles, LATENCY));
      latency_min = (cycles < latency_min) ? cycles : latency_min;
      latency_max = (cycles > latency_max) ? cycles : latency_max;
      if (rd_locked) begin
        locked_spans_ps.push_back(now_ps() - entry.written_ps);
        if (entry.has_data != ALL)
          marker_out_ps = now_ps();
      end
      out_group_index = 0;
      void'(expected.pop_front());
    end
  endfunction

  // A beat lost to a reset may have raised its clamp flags before the loss.
  function automatic void discard_head();
    closing_beat_t entry;
    entry = expected.pop_front();
    for (int i = 0; i < OUT_BEATS; i++) begin
      bit clamp_any;
      clamp_any = 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        for (int j = 0; j < 2; j++)
          if (entry.has_data[p])
            clamp_any |= pixel_result(entry, p, 2 * i + j, 1'b1).clamp;
      if (clamp_any)
        expect_flag(FLAG_CLAMP, 0, 1);
    end
  endfunction

  function automatic bit matches_first(closing_beat_t entry);
    for (int p = 0; p < PARTITIONS; p++)
      if (entry.has_data[p] && !word_ambiguous(entry, p, 0)
          && out_data[RESULT_W*2*p+:RESULT_W] !== pixel_result(entry, p, 0, 1'b1).result)
        return 1'b0;
    return 1'b1;
  endfunction

  // Outputs are judged from the first release of the core reset on: before the reset has
  // acted, at the first edge after power-up, the pin registers hold whatever they woke with.
  always @(posedge core_clk) begin
    if (core_release_cycle > 0 && core_reset_age < 2 && out_valid === 1'b1) begin
      check_out_beat();
    end
    else if (core_reset_age < 2 && out_valid !== 1'b0 && counting_flags) begin
      fail("out_valid unknown");
    end

    // results must not wait past the bound, also in a readout gap
    if (expected.size() > 0 && core_reset_age < 2
        && now_ps() - expected[0].written_ps > core_ps(bound_cycles() + 1)) begin
      if (expected[0].optional) begin
        discard_head();
      end
      else if (!expected[0].late) begin
        fail($sformatf("readout beat %0d of a closing read gave no output within %0d cycles",
                       expected[0].beat, bound_cycles()));
        expected[0].late = 1'b1;
      end
      else if (now_ps() - expected[0].written_ps > core_ps(4 * bound_cycles())) begin
        void'(expected.pop_front());
        out_group_index = 0;
      end
    end
  end

  // flag checks

  task automatic check_flags(string where);
    drain();
    for (int i = 0; i < FLAG_W; i++) begin
      if (flag_seen[i] < flag_low[i] || flag_seen[i] > flag_high[i])
        fail($sformatf("%s: safety_flag[%0d] high in %0d cycles, expected %0d to %0d",
                       where, i, flag_seen[i], flag_low[i], flag_high[i]));
    end
  endtask

  task automatic drain();
    pause(bound_cycles() + 40);
    if (expected.size() != 0 && !expected[0].optional)
      fail($sformatf("%0d readout beats still without output after the drain", expected.size()));
  endtask

  // stimulus: readout

  logic [5:0] counter [PARTITIONS][PIXELS];
  logic [5:0] next_delta [PARTITIONS][PIXELS];
  logic [CHANNELS-1:0] valid_override [BEATS_PER_READ];
  logic [CHANNELS-1:0] sof_override [BEATS_PER_READ];
  bit override_on = 1'b0;
  int gap_percent = 0;
  bit gap_every_other = 1'b0;
  int gap_at_beat = -1;
  int gap_cycles = 0;
  int driven_beat = -1;

  task automatic idle_rd(int cycles);
    repeat (cycles) begin
      @(posedge rd_clk);
      #(DRIVE_DELAY_NS);
      rd_valid = '0;
      rd_sof = '0;
    end
  endtask

  task automatic drive_beat(logic [CHANNELS-1:0] valid, logic [CHANNELS-1:0] sof, logic [CHANNELS*BEAT_W-1:0] data);
    @(posedge rd_clk);
    #(DRIVE_DELAY_NS);
    rd_valid = valid;
    rd_sof = sof;
    rd_data = data;
  endtask

  // One read of the array, beats 0 to last, with the next_delta plan added to
  // every pixel's counter.
  task automatic send_read(bit with_sof, int last = BEATS_PER_READ - 1);
    driven_beat = -1;
    for (int b = 0; b <= last; b++) begin
      logic [CHANNELS*BEAT_W-1:0] data;
      logic [CHANNELS-1:0] valid;
      logic [CHANNELS-1:0] sof;
      for (int p = 0; p < PARTITIONS; p++)
        for (int r = 0; r < READINGS; r++) begin
          int n;
          n = READINGS * b + r;
          counter[p][n] = counter[p][n] + next_delta[p][n];
          data[BEAT_W*p+READING_W*r+:READING_W] = counter[p][n];
        end
      valid = ALL;
      sof = (with_sof && b == 0) ? ALL : '0;
      if (override_on) begin
        valid = valid_override[b];
        sof = sof_override[b];
      end
      while (gap_percent > 0 && random_below(100) < gap_percent)
        idle_rd(1);
      if (gap_every_other && b > 0)
        idle_rd(1);
      if (b == gap_at_beat)
        idle_rd(gap_cycles);
      drive_beat(valid, sof, data);
      driven_beat = b;
    end
  endtask

  task automatic pause(int cycles);
    idle_rd(1);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  function automatic void plan_random(int limit);
    for (int p = 0; p < PARTITIONS; p++)
      for (int n = 0; n < PIXELS; n++)
        next_delta[p][n] = 6'(random_below(limit + 1));
  endfunction

  function automatic void plan_constant(logic [5:0] delta);
    for (int p = 0; p < PARTITIONS; p++)
      for (int n = 0; n < PIXELS; n++)
        next_delta[p][n] = delta;
  endfunction

  function automatic void clear_overrides();
    override_on = 1'b0;
    for (int b = 0; b < BEATS_PER_READ; b++) begin
      valid_override[b] = ALL;
      sof_override[b] = '0;
    end
  endfunction

  // stimulus: resets

  task automatic reset_both();
    core_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    wait_minimum_reset();
    rd_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Held until both clocks have given the minimum number of edges, then
  // released between edges.
  task automatic wait_minimum_reset();
    core_edges_in_reset = 0;
    rd_edges_in_reset = 0;
    while (core_edges_in_reset < 32 || rd_edges_in_reset < 8)
      #(0.05);
    #(0.1 + 0.01 * real'(random_below(50)));
  endtask

  task automatic wait_sweep();
    note("waiting for the clear sweep");
    while (sweep_pending)
      @(posedge core_clk);
    note("sweep done");
    repeat (8)
      @(posedge core_clk);
  endtask

  // configuration

  // full configuration: trim tables and temperature per partition, every
  // calibration word broadcast, and a few words per partition on top
  task automatic configure(bit with_commit = 1'b1);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int e = 0; e < TRIM_ENTRIES; e++)
        trim_write(p, e, trim_a(p, e), trim_inv_a(p, e));
      temp_write(p, temp_scale_of(p));
    end
    for (int w = 0; w < CAL_WORDS; w++)
      cal_write(7, w, cal_value());
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 8; i++)
        cal_write(p, random_below(CAL_WORDS), cal_value());
    if (with_commit)
      commit();
    wait_commands();
    pause(COMMIT_GUARD_CYCLES);
  endtask

  // Dark rates are mostly small against the counts of short frames, so
  // that most results stay above 0.
  function automatic logic [63:0] cal_value();
    logic [63:0] value;
    for (int k = 0; k < 4; k++) begin
      logic [15:0] field;
      field = 16'(random_word());
      if (field[15:13] != 3'd0)
        field[10:0] = 11'(random_below(24));
      value[16*k+:16] = field;
    end
    return value;
  endfunction

  // Trim entries are spread evenly in log2(a) over the linearizer's range,
  // from 2^-20 at entry 0 to just below 2^-6 at entry 15, and each partition
  // scales them a little so that a result from the wrong table shows.
  function automatic logic [31:0] trim_a(int p, int e);
    real a;
    if (e == TRIM_ENTRIES - 1 && p == 0)
      return 32'hffff_ffff;
    a = (2.0 ** (-20.0 + 14.0 * real'(e) / 15.0)) * (1.0 - real'(p) / 64.0);
    return 32'(longint'(a * (2.0 ** A_FRAC)));
  endfunction

  function automatic logic [31:0] trim_inv_a(int p, int e);
    return inverse_of(trim_a(p, e));
  endfunction

  function automatic logic [31:0] inverse_of(logic [31:0] a);
    longint b;
    b = ((longint'(1) << 42) + longint'(a) / 2) / longint'(a);
    return (b > 64'hff_ffff) ? 32'h00ff_ffff : 32'(b);
  endfunction

  function automatic logic [15:0] temp_scale_of(int p);
    return 16'(16'h1000 + 16'h0155 * p);
  endfunction

  // frames

  task automatic resync_and_close(int closing_reads = 1);
    plan_random(63);
    send_read(1'b1);
    for (int i = 0; i < closing_reads; i++) begin
      plan_random(63);
      send_read(1'b1);
    end
  endtask

  // tests

  string test_name;
  longint workload_start_ps = 0;
  longint workload_end_ps = 0;
  longint readout_start_ps = 0;
  longint readout_end_ps = 0;

  task automatic start(bit with_commit = 1'b1);
    reset_both();
    wait_sweep();
    counting_flags = 1'b1;
    expect_flag(FLAG_FRAMING, 0, 2);
    configure(with_commit);
  endtask

  task automatic figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // workload vectors from the transaction-level model
  logic [31:0] workload_commands [0:4095];
  logic [303:0] workload_beats [0:3200];
  logic [195:0] workload_results [0:6200];
  bit model_check = 1'b0;
  int model_index = 0;

  always @(posedge core_clk)
    if (model_check && core_release_cycle > 0 && core_reset_age < 2 && out_valid === 1'b1) begin
      model_index++;
      if (model_index == 1)
        readout_start_ps = now_ps();
      if (model_index > int'(workload_results[0]))
        fail("more output beats than the model gives");
      else if ({out_sof, out_data} !== workload_results[model_index][192:0])
        fail($sformatf("output beat %0d differs from the model", model_index - 1));
    end

  // The bench's own linearizer must give the linearizer chapter's vectors.
  task automatic check_reference();
    logic [135:0] vectors [0:4095];
    int count;
    $readmemh("tests/cases/linearizer_vectors.hex", vectors);
    count = 0;
    foreach (vectors[i]) begin
      lin_result_t outcome;
      if (vectors[i] === {136{1'b1}})
        break;
      outcome = linearize(vectors[i][132:112], vectors[i][111:80], vectors[i][79:48],
                          vectors[i][46:36], vectors[i][35:20]);
      if (outcome.result !== vectors[i][19:4] || outcome.clamp !== vectors[i][0])
        fail($sformatf("reference linearizer differs on vector %0d", i));
      count++;
    end
    if (count < 1000)
      fail("linearizer vectors missing");
  endtask

  // sustained readout at the specified clocks, frames of one and of
  // several reads, then an idle window
  task automatic test_workload();
    real fill;
    check_reference();
    $readmemh("tests/cases/top_workload_commands.hex", workload_commands);
    $readmemh("tests/cases/top_workload_beats.hex", workload_beats);
    $readmemh("tests/cases/top_workload_results.hex", workload_results);
    if ($isunknown(workload_commands[0]) || $isunknown(workload_beats[0]) || $isunknown(workload_results[0]))
      bench_error("workload vectors missing");

    reset_both();
    wait_sweep();
    counting_flags = 1'b1;
    expect_flag(FLAG_FRAMING, 0, 2);
    for (int i = 1; i <= int'(workload_commands[0]); i++)
      send_word(workload_commands[i]);
    wait_commands();
    pause(64);

    workload_start_ps = now_ps();
    model_check = 1'b1;
    fill_measure = 1'b1;
    for (int i = 1; i <= int'(workload_beats[0]); i++) begin
      drive_beat(workload_beats[i][299:294], workload_beats[i][293:288], workload_beats[i][287:0]);
    end
    readout_end_ps = now_ps();
    drain();
    fill_measure = 1'b0;
    model_check = 1'b0;
    workload_end_ps = now_ps();
    if (model_index != int'(workload_results[0]))
      fail($sformatf("%0d output beats, the model gives %0d", model_index, workload_results[0]));
    check_flags("workload");

    fill = 100.0 * real'(fill_beats_total) / real'(fill_cycles_total);
    figure("workload_start_ns", real'(workload_start_ps) / 1000.0);
    figure("workload_end_ns", real'(workload_end_ps) / 1000.0);
    // sustained readout: from the first output beat, when every stage is
    // busy, to the last input beat
    if (readout_start_ps == 0 || readout_end_ps <= readout_start_ps)
      fail("no sustained readout window");
    figure("readout_start_ns", real'(readout_start_ps) / 1000.0);
    figure("readout_end_ns", real'(readout_end_ps) / 1000.0);
    figure("lane_fill_pct", fill);
    figure("cycles", real'((workload_end_ps - workload_start_ps) / core_ps(1)));
    figure("latency_min_cycles", real'(latency_min));
    figure("latency_max_cycles", real'(latency_max));
    if (fill < 94.0)
      fail($sformatf("lane fill %0.2f%% below 94%%", fill));

    figure("idle_start_ns", real'(now_ps()) / 1000.0);
    repeat (1400)
      @(posedge core_clk);
    figure("idle_end_ns", real'(now_ps()) / 1000.0);
  endtask

  task automatic core_reset_alone();
    #(0.05 + 0.01 * real'(random_below(60)));
    core_rst_n = 1'b0;
    expect_flag(FLAG_FRAMING, 1, 1);
    wait_minimum_reset();
    send_word(temp_write_header(3'd7, 16'h1234));
    @(posedge rd_clk);
    #(0.2);
    rd_sof = ALL;
    #(0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic rd_reset_alone(real delay_ns);
    #(delay_ns);
    rd_rst_n = 1'b0;
    expect_flag(FLAG_FRAMING, 1, 1);
    wait_minimum_reset();
    @(posedge rd_clk);
    #(0.2);
    rd_sof = ALL;
    #(0.1);
    rd_rst_n = 1'b1;
  endtask

  // The first edge lets a read started in the same step clear the count.
  task automatic wait_beat(int beat);
    @(posedge rd_clk);
    while (driven_beat < beat)
      @(posedge rd_clk);
  endtask

  // each reset alone in a closing read, then the readout reset swept over
  // the core clock phases of a beat's crossing
  task automatic test_resets();
    int steps;
    real step_ns;
    start();
    resync_and_close();

    // core reset in a closing read: commands and readout go on
    note("core reset");
    fork
      begin
        plan_random(63);
        send_read(1'b1);
      end
      begin
        wait_beat(300);
        core_reset_alone();
      end
    join
    wait_sweep();
    check_flags("core reset");
    configure();
    resync_and_close();

    // readout reset in a closing read
    note("readout reset");
    fork
      begin
        plan_random(63);
        send_read(1'b1);
      end
      begin
        wait_beat(200);
        rd_reset_alone(0.3);
      end
    join
    resync_and_close();
    check_flags("readout reset");

    // readout reset swept in steps below a core cycle over two beats
    steps = 10;
    step_ns = 2.0 * rd_period_ns / real'(steps);
    for (int i = 0; i < steps; i++) begin
      note($sformatf("readout reset sweep, step %0d", i));
      plan_random(63);
      fork
        send_read(1'b1, 40);
        begin
          wait_beat(20);
          @(posedge rd_clk);
          rd_reset_alone(step_ns * real'(i) + 0.03 * real'(seed_value() % 7));
        end
      join
      plan_random(63);
      send_read(1'b1);
    end
    resync_and_close();
    check_flags("readout reset sweep");
  endtask

  // readout faults and malformed commands
  task automatic test_errors();
    start();
    resync_and_close();

    // channel 3 drops a beat of a closing read
    clear_overrides();
    override_on = 1'b1;
    valid_override[0] = ALL;
    sof_override[0] = ALL;
    valid_override[200] = 6'b110111;
    plan_random(63);
    send_read(1'b1);
    clear_overrides();
    resync_and_close();
    check_flags("channel drops a beat");

    // channel 2's sof one beat late
    override_on = 1'b1;
    sof_override[0] = 6'b111011;
    sof_override[1] = 6'b000100;
    plan_random(63);
    send_read(1'b1);
    clear_overrides();
    resync_and_close();
    check_flags("late sof");

    // sof at a nonzero count
    override_on = 1'b1;
    sof_override[0] = ALL;
    sof_override[300] = ALL;
    plan_random(63);
    send_read(1'b1);
    clear_overrides();
    resync_and_close();
    check_flags("sof at a nonzero count");

    // overrun: beats faster than slots, then a gap that drains the FIFO
    plan_random(63);
    fork
      send_read(1'b0);
      begin
        wait_beat(40);
        rd_period_ns = 2.0;
        expect_flag(FLAG_OVERRUN, 1, 480);
        start_drop("overrun");
        wait_beat(511);
        rd_period_ns = 3.030;
      end
    join
    idle_rd(300);
    resync_and_close();
    check_flags("overrun");

    // malformed headers between back-to-back packets while frames close
    cmd_gap_percent = 0;
    plan_random(63);
    fork
      send_read(1'b1);
      begin
        wait_beat(30);
        send_word(header(4'd0, 3'd0, 25'd0));
        temp_write(1, 16'h0800);
        send_word(header(4'd5, 3'd1, 25'd0));
        send_word(header(4'd15, 3'd7, 25'd3));
        send_word(cal_write_header(3'd6, 5));
        send_word(header(OP_TEMP_WRITE, 3'd2, 25'h10000 | 25'h0400));
        send_word(header(OP_TRIM_WRITE, 3'd0, 25'h10 | 25'd3));
        send_word(header(OP_CAL_WRITE, 3'd4, 25'h400 | 25'd7));
        send_word(header(OP_COMMIT, 3'd0, 25'd1));
        for (int p = 0; p < PARTITIONS; p++)
          temp_write(p, 16'(16'h0400 + 16'h0111 * p));
        trim_write(3, 5, trim_a(2, 5), trim_inv_a(2, 5));
        trim_write(7, 9, trim_a(4, 10), trim_inv_a(4, 10));
        commit();
      end
    join
    plan_random(63);
    send_read(1'b1);
    plan_random(63);
    send_read(1'b1);
    check_flags("malformed commands");
  endtask

  // Calibration writes back to back, while no closing read uses the banks,
  // so that every partition answers at once and each packet after the
  // first two waits the same time for the operation ahead of it.
  task automatic cal_stream(int partition, int packets, output int operation_cycles);
    operation_cycles = 0;
    header_ps.delete();
    watched_words = 0;
    header_watch = 1'b1;
    for (int i = 0; i < packets; i++)
      cal_write(partition, random_below(CAL_WORDS), cal_value());
    wait_commands();
    header_watch = 1'b0;
    if (header_ps.size() != packets)
      fail($sformatf("%0d of %0d calibration headers accepted", header_ps.size(), packets));
    for (int i = 3; i < header_ps.size(); i++) begin
      int cycles;
      cycles = int'((header_ps[i] - header_ps[i-1] + core_ps(1) / 2) / core_ps(1));
      if (operation_cycles == 0)
        operation_cycles = cycles;
      if (cycles != operation_cycles)
        fail($sformatf("calibration write %0d to partition %0d accepted %0d cycles after the one before, not %0d",
                       i, partition, cycles, operation_cycles));
    end
  endtask

  // idle entry and exit, gaps after and inside closing reads
  task automatic test_idle();
    int idle_cycles;
    int read_cycles;
    start();
    resync_and_close();

    // pause after a closing read, then calibration writes to one partition
    pause(2000);
    cal_stream(2, 16, idle_cycles);
    pause(600);

    // broadcast writes during a read that closes no frame
    fork
      begin
        plan_random(63);
        send_read(1'b0);
      end
      begin
        wait_beat(20);
        cal_stream(7, 40, read_cycles);
      end
    join

    // gaps inside closing reads
    gap_percent = 20;
    plan_random(63);
    send_read(1'b1);
    gap_percent = 0;
    plan_random(63);
    gap_at_beat = 256;
    gap_cycles = 200;
    send_read(1'b1);
    gap_at_beat = -1;
    pause(3000);
    plan_random(63);
    send_read(1'b1);
    figure("latency_min_cycles", real'(latency_min));
    figure("latency_max_cycles", real'(latency_max));
    figure("cal_write_idle_cycles", real'(idle_cycles));
    figure("cal_write_read_cycles", real'(read_cycles));
  endtask

  // output order with beats on every second readout cycle, so that one
  // lane also keeps up
  task automatic test_order();
    start();
    gap_every_other = 1'b1;
    resync_and_close(2);
    gap_every_other = 1'b0;
  endtask

  // pop latency of every beat of one locked closing read
  task automatic lock_readout(real offset_ns);
    rd_lock_offset_ns = offset_ns;
    rd_locked = 1'b1;
    idle_rd(4);
    locked_spans_ps.delete();
    marker_written_ps = -1;
    marker_flag_ps = -1;
    marker_out_ps = -1;
  endtask

  // The marker beat and every other beat meet the slot grid in the same
  // phase, so they take the same time from the input register to the pop.
  task automatic locked_latencies();
    longint crossing_ps;
    if (marker_written_ps < 0 || marker_flag_ps < 0 || marker_out_ps < 0 || locked_spans_ps.size() == 0) begin
      fail("no marker beat or no output in the locked readout");
      return;
    end
    crossing_ps = marker_flag_ps - marker_written_ps - core_ps(CHANNEL_FLAG_CYCLES);
    foreach (locked_spans_ps[i]) begin
      int cycles;
      cycles = int'((locked_spans_ps[i] - crossing_ps + core_ps(1) / 2) / core_ps(1));
      pop_latency_min = (cycles < pop_latency_min) ? cycles : pop_latency_min;
      pop_latency_max = (cycles > pop_latency_max) ? cycles : pop_latency_max;
      pop_latency_beats++;
      if (cycles != LATENCY || cycles > LATENCY_LIMIT)
        fail($sformatf("beat %0d of the locked read left %0d cycles after its pop, LATENCY %0d",
                       i, cycles, LATENCY));
    end
    note($sformatf("locked at %0.2f ns: crossing %0d ps, marker beat out %0d cycles after its flag",
                   rd_lock_offset_ns, crossing_ps, (marker_out_ps - marker_flag_ps) / core_ps(1)));
  endtask

  // Each phase is a resynchronizing read and a closing read whose last beat
  // has no data on channel 3, which raises the channel flag at its pop.
  task automatic locked_phase(real offset_ns, int gaps, int gap_beat, bit with_commands);
    lock_readout(offset_ns);
    plan_random(63);
    send_read(1'b1);
    clear_overrides();
    override_on = 1'b1;
    sof_override[0] = ALL;
    valid_override[BEATS_PER_READ - 1] = 6'b110111;
    gap_percent = gaps;
    gap_at_beat = gap_beat;
    gap_cycles = 150;
    plan_random(63);
    fork
      send_read(1'b1);
      if (with_commands) begin
        wait_beat(40);
        for (int w = 0; w < 24; w++)
          cal_write(random_below(PARTITIONS), random_below(CAL_WORDS), cal_value());
        for (int p = 0; p < PARTITIONS; p++)
          temp_write(p, 16'(temp_scale_of(p) + 16'h0040));
        commit();
      end
    join
    gap_percent = 0;
    gap_at_beat = -1;
    clear_overrides();
    drain();
    locked_latencies();
  endtask

  task automatic test_latency();
    start();
    locked_phase(0.05, 0, -1, 1'b0);
    locked_phase(0.33, 20, -1, 1'b1);
    locked_phase(0.62, 0, 300, 1'b0);
    rd_locked = 1'b0;
    figure("pop_latency_min_cycles", real'(pop_latency_min));
    figure("pop_latency_max_cycles", real'(pop_latency_max));
    figure("pop_latency_beats", real'(pop_latency_beats));
  endtask

  // trim table and temperature scale for one configuration step
  task automatic write_set(int first, int last, int step);
    for (int p = first; p <= last; p++) begin
      for (int e = 0; e < TRIM_ENTRIES; e += 3)
        trim_write(p, e, trim_a(p, (e + step) % TRIM_ENTRIES), trim_inv_a(p, (e + step) % TRIM_ENTRIES));
      temp_write(p, 16'(temp_scale_of(p) + 16'(step * 16'h0180)));
    end
  endtask

  // Calibration writes placed around the read of their own word: each
  // outcome may be old or new, never a mix within one word.
  task automatic cal_race(int first_beat, int last_beat);
    for (int b = first_beat; b <= last_beat; b += 8) begin
      int word;
      int offset;
      word = 2 * b + (b / 8) % 2;
      offset = -30 + ((b - first_beat) / 8 * 7) % 80;
      wait_beat(b - 8);
      @(posedge rd_clk);
      #(8.0 * rd_period_ns + real'(offset) * core_period_ns);
      for (int p = 0; p < PARTITIONS; p++)
        cal_write(p, word, cal_value());
    end
  endtask

  // double-buffered configuration against frame starts
  task automatic test_config();
    start();
    resync_and_close();

    // tables and temperature rewritten during a closing read
    plan_random(63);
    fork
      send_read(1'b1);
      begin
        wait_beat(60);
        write_set(0, PARTITIONS - 1, 1);
        commit();
      end
    join

    // an update split by a frame start, first without and then with COMMIT
    plan_random(63);
    fork
      send_read(1'b1);
      begin
        wait_beat(400);
        write_set(0, 2, 2);
      end
    join
    plan_random(63);
    fork
      send_read(1'b1);
      begin
        wait_beat(100);
        write_set(3, PARTITIONS - 1, 2);
        wait_beat(300);
        commit();
      end
    join

    // one-read frames back to back with a new temperature scale pending
    plan_random(63);
    fork
      send_read(1'b1);
      begin
        wait_beat(488);
        for (int p = 0; p < PARTITIONS; p++)
          temp_write(p, 16'(temp_scale_of(p) ^ 16'h0a00));
        commit();
      end
    join

    // calibration writes against reads of the same word
    plan_random(63);
    fork
      send_read(1'b1);
      cal_race(100, 300);
    join
    plan_random(63);
    send_read(1'b1);
    drain();
    figure("cal_race_old", real'(ambiguous_old));
    figure("cal_race_new", real'(ambiguous_new));

    // commands after a COMMIT wait for the load, with readout stopped
    temp_write(0, 16'h0c00);
    commit();
    for (int i = 0; i < 40; i++)
      temp_write(0, 16'(16'h0100 + i));
    repeat (1500)
      @(posedge core_clk);
    if (cmd_words.size() == 0)
      fail("commands after a COMMIT were all accepted with readout stopped");
    plan_random(63);
    send_read(1'b1);
    wait_commands();
    plan_random(63);
    send_read(1'b1);
  endtask

  // linearizer edges: one-read frames with sums around the clamp threshold
  // and the peak of the curve, the extreme trims and dark scales
  localparam int EDGE_SUM = 40;
  localparam longint PEAK = 6171992;
  int edge_trim [8] = '{1, 2, 3, 4, 5, 6, 0, 15};

  // A of the entry that puts a closed sum of EDGE_SUM at y_full = target
  function automatic logic [31:0] a_for(longint target);
    longint a;
    a = ((target << 14) - (1 << 13) + EDGE_SUM - 1) / EDGE_SUM;
    if (((EDGE_SUM * a + (1 << 13)) >> 14) != target)
      bench_error("edge trim entry misses its target");
    return 32'(a);
  endfunction

  function automatic int edge_pixel_trim(int n);
    return edge_trim[(n / READINGS + n % 2) % 8];
  endfunction

  task automatic test_edges();
    longint targets [6];
    logic [15:0] temps [PARTITIONS];
    start(1'b0);

    temps = '{16'h0000, 16'h1000, 16'hffff, 16'h0800, 16'h1000, 16'h2000};
    targets = '{longint'(dtl_lin_tables_pkg::Y_MAX) - 4096, longint'(dtl_lin_tables_pkg::Y_MAX) - 1,
                longint'(dtl_lin_tables_pkg::Y_MAX), longint'(dtl_lin_tables_pkg::Y_MAX) + 1,
                PEAK, PEAK + 1};
    for (int e = 1; e <= 6; e++)
      trim_write(7, e, a_for(targets[e-1]), inverse_of(a_for(targets[e-1])));
    trim_write(7, 0, 32'h0004_0000, inverse_of(32'h0004_0000));
    trim_write(7, 15, 32'hffff_ffff, inverse_of(32'hffff_ffff));
    for (int p = 0; p < PARTITIONS; p++)
      temp_write(p, temps[p]);

    // beats 0 to 63 carry the edge trims, dark rates 0 and 2047
    for (int w = 0; w < 128; w++) begin
      logic [63:0] value;
      for (int k = 0; k < 4; k++) begin
        int n;
        n = cal_pixel(w, k);
        value[16*k+:16] = {1'b0, 4'(edge_pixel_trim(n)), ((n / 16) % 4 == 3) ? 11'd2047 : 11'd0};
      end
      cal_write(7, w, value);
    end
    commit();
    wait_commands();
    pause(COMMIT_GUARD_CYCLES);

    // one-read frames with sums of EDGE_SUM - 1 to EDGE_SUM + 1
    plan_random(63);
    send_read(1'b1);
    for (int i = 0; i < 2; i++) begin
      plan_random(63);
      for (int p = 0; p < PARTITIONS; p++)
        for (int n = 0; n < 64 * READINGS; n++)
          next_delta[p][n] = 6'(EDGE_SUM - 1 + (n + i) % 3);
      send_read(1'b1);
    end

    // the largest sums of a short frame: every difference 63 over four reads
    plan_constant(6'd63);
    send_read(1'b0);
    send_read(1'b0);
    send_read(1'b0);
    send_read(1'b1);
    drain();
    figure("clamp_beats", real'(clamp_beats));

    tie_frame();
  endtask

  // rounding ties of the first Newton step

  // A change of 2^-7 of a unit or more in the product that rounds to x1 moves
  // x1 by one unit when the product lies this close to a rounding boundary.
  localparam longint TIE_WINDOW = longint'(1) << 15;
  localparam int TIE_SUM_MIN = 24;

  function automatic logic [23:0] seed_of(logic [22:0] y);
    logic fine;
    logic [5:0] index;
    logic [7:0] f;
    fine = y[22:18] == 5'b10111;
    index = fine ? 6'(46 + int'(y[17:13])) : y[22:17];
    f = fine ? y[12:5] : y[16:9];
    return 24'(longint'(dtl_lin_tables_pkg::SEED_C0[index])
               + longint'(dtl_lin_tables_pkg::SEED_D[index]) * longint'(f));
  endfunction

  // first step as in the linearizer chapter, with the direction in which x1
  // moves when its last product is near a boundary (0 when it is not)
  function automatic int first_step_tie(logic [22:0] y, output logic [23:0] x1);
    logic [23:0] x0;
    logic [23:0] u;
    logic [23:0] v;
    logic [2:0] k;
    logic [23:0] m;
    logic [23:0] r;
    logic [23:0] w;
    logic [23:0] ps;
    longint product;
    longint fraction;
    x0 = seed_of(y);
    u = 24'((longint'(y) * longint'(exp_lookup(0, x0)) + (1 << 21)) >> 22);
    v = ~u;
    k = leading_zeros(v);
    m = v << k;
    r = reciprocal_lookup(0, m);
    w = ~x0;
    ps = 24'(((longint'(u) * longint'(w) << k) + (1 << 23)) >> 24);
    product = longint'(ps) * longint'(r) + (1 << 21);
    x1 = 24'(product >> 22);
    fraction = product % (longint'(1) << 22);
    if (fraction < TIE_WINDOW)
      return -1;
    if (fraction >= (longint'(1) << 22) - TIE_WINDOW)
      return 1;
    return 0;
  endfunction

  function automatic int result_of(logic [23:0] x2, logic [23:0] inv_a, longint dark);
    longint count;
    longint rounded;
    count = (longint'(x2) * longint'(inv_a) + (1 << 23)) >> 24;
    rounded = (count - dark + 8) >>> 4;
    return (rounded < 0) ? 0 : (rounded > 65535) ? 65535 : int'(rounded);
  endfunction

  // An entry, a sum and a 1/a word that put one pixel on a tie of the first
  // step, where x2 and the result both follow the one-unit move of x1. The
  // search for y starts at y_start. 1/a is searched downward from a random
  // point of the upper half of the values that keep the result below full
  // scale, and no lower than a quarter of them.
  task automatic find_tie(longint y_start, longint dark, output logic [31:0] a,
                          output logic [31:0] inv_a, output int sum);
    longint y;
    sum = TIE_SUM_MIN + random_below(64 - TIE_SUM_MIN);
    y = y_start;
    for (int tries = 0; tries < 200000; tries++) begin
      logic [23:0] x1;
      logic [23:0] x2;
      logic [23:0] x2_moved;
      int direction;
      longint a_word;
      longint inv_high;
      y = (y + 1 >= longint'(dtl_lin_tables_pkg::Y_MAX)) ? 1024 : y + 1;
      direction = first_step_tie(23'(y), x1);
      if (x1 != newton_step(0, seed_of(23'(y)), 23'(y)))
        bench_error("first step of the tie search differs from the reference");
      if (direction == 0)
        continue;
      x2 = newton_step(1, x1, 23'(y));
      x2_moved = newton_step(1, 24'(longint'(x1) + direction), 23'(y));
      if (x2 == x2_moved || x2 == '0)
        continue;
      inv_high = ((longint'(1) << 20) + dark - 64) * (longint'(1) << 24) / longint'(x2);
      if (inv_high > 64'hff_ffff)
        inv_high = 64'hff_ffff;
      for (longint b = inv_high / 2 + random_below(int'(inv_high / 2)); b > inv_high / 4; b--) begin
        int result;
        result = result_of(x2, 24'(b), dark);
        if (result == 0 || result == 65535 || result == result_of(x2_moved, 24'(b), dark))
          continue;
        a_word = ((y << 14) - (1 << 13) + sum - 1) / sum;
        if (((sum * a_word + (1 << 13)) >> 14) != y)
          bench_error("tie entry misses its y");
        a = 32'(a_word);
        inv_a = 32'(b);
        return;
      end
    end
    bench_error("no rounding tie found for a trim entry");
  endtask

  // One-read frame in which every pixel sits on a tie of the first Newton
  // step, spread over the y range by trim entry. The dark rates are shared
  // by all partitions, the entries and scales are their own.
  task automatic tie_frame();
    logic [10:0] dark_rate [TRIM_ENTRIES];
    int tie_sum [PARTITIONS][TRIM_ENTRIES];
    longint span;
    span = longint'(dtl_lin_tables_pkg::Y_MAX) / TRIM_ENTRIES;
    for (int e = 0; e < TRIM_ENTRIES; e++)
      dark_rate[e] = (e < 2) ? 11'(random_below(16)) : 11'(random_below(2048));
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [15:0] scale;
      scale = 16'(16'h0200 + 16'h0c00 * p);
      for (int e = 0; e < TRIM_ENTRIES; e++) begin
        logic [31:0] a;
        logic [31:0] inv_a;
        find_tie(1024 + span * e + random_below(int'(span) - 1024),
                 (longint'(dark_rate[e]) * longint'(scale) + 128) >> 8, a, inv_a, tie_sum[p][e]);
        trim_write(p, e, a, inv_a);
        note($sformatf("tie entry %0d of partition %0d: sum %0d, a %h, 1/a %h, dark rate %0d",
                       e, p, tie_sum[p][e], a, inv_a, dark_rate[e]));
      end
      temp_write(p, scale);
    end
    for (int w = 0; w < CAL_WORDS; w++) begin
      logic [63:0] value;
      for (int k = 0; k < 4; k++) begin
        int e;
        e = (cal_pixel(w, k) / 2) % TRIM_ENTRIES;
        value[16*k+:16] = {1'b0, 4'(e), dark_rate[e]};
      end
      cal_write(7, w, value);
    end
    commit();
    wait_commands();
    pause(COMMIT_GUARD_CYCLES);

    for (int p = 0; p < PARTITIONS; p++)
      for (int n = 0; n < PIXELS; n++)
        next_delta[p][n] = 6'(tie_sum[p][(n / 2) % TRIM_ENTRIES]);
    send_read(1'b1);
    drain();
  endtask

  // parity and residue faults through the SRAM model
  // Several faults armed at once land on the next reads, which must all fall
  // in one cycle so that they raise one flag pulse.
  task automatic inject(dtl_sram_fault_pkg::fault_target_e where, logic [63:0] mask,
                        string instance_name, int flag, int beat, int count = 1);
    int injected_before;
    wait_beat(beat);
    injected_before = dtl_sram_fault_pkg::injected;
    dtl_sram_fault_pkg::arm(where, mask, count, instance_name);
    while (dtl_sram_fault_pkg::injected == injected_before)
      @(posedge core_clk);
    if (dtl_sram_fault_pkg::injected != injected_before + count)
      bench_error("faults armed together landed in different cycles");
    expect_flag(flag, 1, 1);
    mismatch_budget += count;
  endtask

  // The fault model matches the path of the memory macro, and every lane of
  // every partition keeps its state and calibration words in its own banks.
  function automatic string bank_name(int lane_index, string banks);
    return $sformatf("g_part[%0d].u_partition.g_lane[%0d].%s", lane_index / LANES, lane_index % LANES, banks);
  endfunction

  // In a state pixel bit 0 is the last reading's and bit 6 the sum's lowest
  // bit. One of them flipped breaks parity, and both together keep parity
  // and break the residue. Bit 29 is the fresh bit: a written pixel that
  // reads as fresh gives 0 and must raise state parity. That fault goes to
  // every lane in the same cycle, because Verilator keeps one $past history
  // for all lanes of the partition's generate loop, so the RTL's linearizer
  // latency assertion fails when one lane alone skips a pixel.
  task automatic test_faults();
    start();
    resync_and_close();

    plan_random(63);
    fork
      send_read(1'b1);
      begin
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h1, "u_state_banks", FLAG_STATE_PARITY, 100);
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h1, "u_cal_banks", FLAG_CAL_PARITY, 200);
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h41, "u_state_banks", FLAG_RESIDUE, 300);
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h0800_0000_0000, "u_cal_banks", FLAG_CAL_PARITY, 400);
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h2000_0000_0000_0000, "u_state_banks", FLAG_STATE_PARITY, 470,
               PARTITIONS * LANES);
      end
    join

    // each error class from every partition and lane, one fault at a time
    plan_random(63);
    fork
      send_read(1'b1);
      for (int i = 0; i < PARTITIONS * LANES; i++) begin
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h41, bank_name(i, "u_state_banks"), FLAG_RESIDUE, 8 + 20 * i);
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h1, bank_name(i, "u_state_banks"), FLAG_STATE_PARITY, 18 + 20 * i);
      end
    join
    plan_random(63);
    fork
      send_read(1'b1);
      for (int i = 0; i < PARTITIONS * LANES; i++)
        inject(dtl_sram_fault_pkg::FAULT_READ, 64'h1, bank_name(i, "u_cal_banks"), FLAG_CAL_PARITY, 8 + 40 * i);
    join

    // a stored word corrupted in one read is found by the next
    plan_random(63);
    fork
      send_read(1'b0);
      inject(dtl_sram_fault_pkg::FAULT_STORE, 64'h1_0000_0000, "u_state_banks", FLAG_STATE_PARITY, 150);
    join
    plan_random(63);
    send_read(1'b1);
    check_flags("faults");
    mismatch_budget = 0;

    // clean frame after the faults
    plan_random(63);
    send_read(1'b1);
    figure("faults_injected", real'(dtl_sram_fault_pkg::injected));
  endtask

  task automatic finish_test();
    check_flags("end");
    if (latency_max - latency_min > 2 * SLOT_CYCLES)
      fail($sformatf("latency spreads from %0d to %0d cycles, more than two slots", latency_min, latency_max));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    prng_state = prng_state ^ (64'(seed_value()) * 64'h0000_0100_0000_01b3);
    reset_reference();
    clear_overrides();
    for (int p = 0; p < PARTITIONS; p++)
      for (int n = 0; n < PIXELS; n++)
        counter[p][n] = 6'(random_word());

    // both resets fall before the first clock edge, as an assertion that the
    // reset synchronizers see, and not at time 0
    #(0.05);
    core_rst_n = 1'b0;
    rd_rst_n = 1'b0;

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "errors": test_errors();
      "idle": test_idle();
      "order": test_order();
      "config": test_config();
      "edges": test_edges();
      "faults": test_faults();
      "latency": test_latency();
      default: bench_error({"unknown test ", test_name});
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    #(200_000.0);
    $display("BENCH FAIL watchdog, %0d command words waiting, %0d readout beats without output",
             cmd_words.size(), expected.size());
    $finish;
  end

endmodule

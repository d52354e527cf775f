module dtl_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dtl_pkg::*;
  import dtl_ref_pkg::*;
  import dtl_sram_fault_pkg::*;

  localparam int PIXELS = PIXELS_PER_PARTITION;
  localparam int CAL_WORDS = PIXELS / 4;
  localparam int FIELDS = 4;
  localparam int TRIM_ENTRIES = 16;
  localparam int RESET_CYCLES = 32;
  localparam int SWEEP_CYCLES = 256;
  localparam int DRAIN_CYCLES = PART_LATENCY + 8;
  localparam int FLAG_CLAMP_BIT = 3;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int ERROR_PRINT_LIMIT = 30;

  // cycles after a beat's arrival, from the stages of the partition pipeline
  localparam int CAL_READ_CYCLE = 1;
  localparam int COMMIT_POINT_CYCLE = 4;
  localparam int STATE_FLAG_CYCLE = 6;
  localparam int CAL_FLAG_CYCLE = 6;
  localparam int RESIDUE_FLAG_CYCLE = 7;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic wake;
  logic beat_valid;
  logic beat_sof;
  logic beat_resync;
  logic beat_empty;
  logic [BEAT_W-1:0] beat_data;
  logic cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_data;
  logic cfg_ack;
  logic res_valid;
  logic res_sof;
  logic [LANES*RESULT_W-1:0] res_data;
  logic [PART_FLAG_W-1:0] part_flag;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS_PART-1:0] scan_in;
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

  // the cycle number changes on the falling edge. A process that wakes on a
  // rising edge sees the number of the cycle that starts there, and one that
  // wakes on the falling edge sees the number of the cycle that it drives.
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
  end

  // errors
  int errors = 0;
  bit debug = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // random numbers, independent of the simulator's generator
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // idle values of the inputs, from a stream of their own so that the order
  // of processes on one edge leaves the test sequence unchanged
  logic [63:0] filler_state = 64'h2545f4914f6cdd1d;

  function automatic logic [31:0] filler32();
    filler_state = filler_state ^ (filler_state << 13);
    filler_state = filler_state ^ (filler_state >> 7);
    filler_state = filler_state ^ (filler_state << 17);
    return filler_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // pixel state of the specification
  pixel_state_t pixel_state [PIXELS];
  bit pixel_known [PIXELS];
  logic [READING_W-1:0] counter [PIXELS];
  logic [READING_W-1:0] pixel_rate [PIXELS];
  int reading_noise = 3;

  // calibration words as written, with the last write kept for reads that meet it
  logic [63:0] cal_value [CAL_WORDS];
  logic [63:0] cal_previous [CAL_WORDS];
  int cal_ack_cycle [CAL_WORDS];
  logic [FIELDS-1:0] cal_bad [CAL_WORDS];

  // trim table and temperature scale
  typedef struct packed {
    logic [TRIM_ENTRIES-1:0][31:0] a;
    logic [TRIM_ENTRIES-1:0][31:0] inv_a;
    logic [15:0] temp_scale;
  } config_t;

  config_t shadow;
  config_t active;
  config_t read_config [int];

  // readout position
  int read_id = 0;
  int beat_index = 0;
  bit read_closing = 1'b0;
  int last_beat_cycle = -1000;
  int grid_phase = 0;
  int frame_start_cycle [int];

  // results and flags due
  typedef struct packed {
    logic sof;
    logic zero;
    logic [31:0] read;
    logic [31:0] beat_cycle;
    logic [LANES-1:0] known;
    logic [LANES-1:0] fresh;
    logic [LANES-1:0][15:0] pixel;
    logic [LANES-1:0][SUM_W-1:0] closed_sum;
  } result_due_t;

  result_due_t results_due [int];
  int reset_cycle = 0;
  int release_cycle = 32'h7fff_ffff;
  int quiet_until = 32'h7fff_ffff;
  int results_checked = 0;
  int lanes_compared = 0;
  int flag_cycles [PART_FLAG_W];
  int clamps_seen = 0;

  // pulses of the checking flags by cycle, compared with the cycles that a
  // test expects when it knows which pixel a fault hits
  localparam int CHECK_FLAGS = 3;
  int flag_log [$];
  bit flag_expected [int];
  bit flags_timed = 1'b0;
  int flags_timed_checked = 0;

  // configuration requests
  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] index;
    logic [63:0] data;
    logic [31:0] earliest;
  } cfg_request_t;

  cfg_request_t cfg_queue [$];
  bit cfg_busy = 1'b0;
  int cfg_acks = 0;
  bit commit_pending = 1'b0;
  int commit_due_cycle = -1;
  int cfg_taken = 0;
  int cfg_presented = 0;
  int commits_done = 0;
  config_t commit_values;

  // enable terms of the root gate and calibration reads, by cycle, kept for
  // one drain of the pipeline
  localparam int HISTORY = 64;
  int term_seen [HISTORY];
  int beat_seen [HISTORY];
  int cal_read_seen [HISTORY];
  int exact_acks = 0;

  // linearizer of the specification

  function automatic void expected_pixel(int read, logic [SUM_W-1:0] closed_sum, logic [15:0] field,
                                         output logic [15:0] result, output bit clamp);
    config_t values;
    logic [3:0] trim;
    logic [10:0] dark_rate;
    values = read_config.exists(read) ? read_config[read] : active;
    dark_rate = field[10:0];
    trim = field[14:11];
    {clamp, result} = linearize(closed_sum, values.a[trim], values.inv_a[trim], dark_rate,
                                values.temp_scale);
  endfunction

  // the calibration word of a closing beat is read in the cycle after the
  // beat arrives. A write issued before that cycle is seen, and its
  // acknowledge follows the write by one cycle.
  function automatic logic [15:0] cal_field_at(int word, int field, int beat_cycle);
    logic [63:0] value;
    if (cal_ack_cycle[word] <= beat_cycle + CAL_READ_CYCLE)
      value = cal_value[word];
    else
      value = cal_previous[word];
    return value[16*field +: 16];
  endfunction

  // result checks

  // the cycle in which core_rst_n falls is not judged. From the next one the
  // outputs are quiet until the clear sweep has ended.
  always @(posedge core_clk) begin
    int checked;
    checked = cycle - 1;
    if (core_rst_n !== 1'b1 || wake === 1'b1 || beat_valid === 1'b1 || cfg_ack === 1'b1)
      term_seen[checked % HISTORY] = checked;
    if (beat_valid === 1'b1)
      beat_seen[checked % HISTORY] = checked;
    if (checked <= 0 || checked == reset_cycle) begin
      results_due.delete(checked);
    end
    else if (checked > reset_cycle && checked < quiet_until) begin
      if (res_valid !== 1'b0 || res_sof !== 1'b0)
        fail($sformatf("res_valid %b, res_sof %b during reset or clear sweep", res_valid, res_sof));
      if (part_flag !== '0)
        fail($sformatf("part_flag %b during reset or clear sweep", part_flag));
      if (checked < release_cycle && cfg_ack !== 1'b0)
        fail("cfg_ack during reset");
    end
    else begin
      if ($isunknown({res_valid, res_sof, cfg_ack}))
        fail("res_valid, res_sof or cfg_ack unknown");
      check_result(checked);
      if (commit_pending && commit_due_cycle >= 0 && checked > commit_due_cycle) begin
        fail($sformatf("commit not acknowledged in cycle %0d", commit_due_cycle));
        commit_due_cycle = -1;
      end
      for (int bit_index = 0; bit_index < PART_FLAG_W; bit_index++) begin
        if (part_flag[bit_index] === 1'b1) begin
          flag_cycles[bit_index]++;
          if (bit_index < CHECK_FLAGS)
            flag_log.push_back(CHECK_FLAGS * checked + bit_index);
          if (debug && bit_index < CHECK_FLAGS)
            note($sformatf("part_flag[%0d] in cycle %0d", bit_index, checked));
        end
        else if (part_flag[bit_index] !== 1'b0)
          fail("part_flag unknown");
      end
    end
  end

  // the clamp flag leaves with its result, so it is judged in every cycle.
  function automatic void check_result(int checked);
    result_due_t due;
    bit clamp_any;
    bit clamp_unsure;
    if (!results_due.exists(checked)) begin
      if (res_valid !== 1'b0 || res_sof !== 1'b0)
        fail($sformatf("res_valid %b, res_sof %b with no result due, res_data %h", res_valid, res_sof, res_data));
      if (part_flag[FLAG_CLAMP_BIT] !== 1'b0)
        fail("clamp flag with no result");
      return;
    end
    due = results_due[checked];
    results_due.delete(checked);
    results_checked++;
    if (res_valid !== 1'b1) begin
      fail($sformatf("result of the beat in cycle %0d missing", due.beat_cycle));
      return;
    end
    if (res_sof !== due.sof)
      fail($sformatf("res_sof %b, expected %b (beat in cycle %0d)", res_sof, due.sof, due.beat_cycle));
    clamp_any = 1'b0;
    clamp_unsure = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] seen;
      seen = res_data[RESULT_W*lane +: RESULT_W];
      if (due.zero || due.fresh[lane]) begin
        if (seen !== 16'd0)
          fail($sformatf("lane %0d gave %0d for an empty beat or a fresh pixel", lane, seen));
      end
      else if (!due.known[lane]) begin
        clamp_unsure = 1'b1;
      end
      else begin
        int pixel;
        int word;
        int field;
        logic [15:0] result;
        bit clamp;
        pixel = int'(due.pixel[lane]);
        word = cal_word_of(pixel);
        field = cal_field_of(pixel);
        if (cal_bad[word][field]) begin
          clamp_unsure = 1'b1;
          continue;
        end
        expected_pixel(int'(due.read), due.closed_sum[lane], cal_field_at(word, field, int'(due.beat_cycle)),
                       result, clamp);
        lanes_compared++;
        clamp_any |= clamp;
        if (seen !== result)
          fail($sformatf("pixel %0d: result %0d, expected %0d (sum %0d, beat in cycle %0d)",
                         pixel, seen, result, due.closed_sum[lane], due.beat_cycle));
      end
    end
    if (!clamp_unsure && part_flag[FLAG_CLAMP_BIT] !== clamp_any)
      fail($sformatf("clamp flag %b, expected %b (beat in cycle %0d)", part_flag[FLAG_CLAMP_BIT], clamp_any,
                     due.beat_cycle));
  endfunction

  // flags are compared once nothing is in flight
  function automatic void check_flags(string phase, int state_low, int state_high, int cal_low, int cal_high,
                                      int residue_low, int residue_high);
    if (flag_cycles[0] < state_low || flag_cycles[0] > state_high)
      fail($sformatf("%s: %0d state parity pulses, expected %0d to %0d", phase, flag_cycles[0], state_low, state_high));
    if (flag_cycles[1] < cal_low || flag_cycles[1] > cal_high)
      fail($sformatf("%s: %0d calibration parity pulses, expected %0d to %0d", phase, flag_cycles[1], cal_low, cal_high));
    if (flag_cycles[2] < residue_low || flag_cycles[2] > residue_high)
      fail($sformatf("%s: %0d residue pulses, expected %0d to %0d", phase, flag_cycles[2], residue_low, residue_high));
    if (flags_timed)
      check_flag_cycles(phase);
    clamps_seen += flag_cycles[FLAG_CLAMP_BIT];
    for (int bit_index = 0; bit_index < PART_FLAG_W; bit_index++)
      flag_cycles[bit_index] = 0;
    clear_flag_log();
  endfunction

  // pulses are kept as CHECK_FLAGS * cycle + bit
  function automatic void check_flag_cycles(string phase);
    foreach (flag_log[entry]) begin
      int pulse;
      pulse = flag_log[entry];
      if (!flag_expected.exists(pulse))
        fail($sformatf("%s: part_flag[%0d] in cycle %0d, where no fault was due", phase, pulse % CHECK_FLAGS,
                       pulse / CHECK_FLAGS));
      else
        flag_expected.delete(pulse);
    end
    foreach (flag_expected[pulse])
      fail($sformatf("%s: part_flag[%0d] missing in cycle %0d", phase, pulse % CHECK_FLAGS, pulse / CHECK_FLAGS));
    flags_timed_checked += flag_log.size();
    flags_timed = 1'b0;
  endfunction

  function automatic void clear_flag_log();
    flag_log.delete();
    flag_expected.delete();
  endfunction

  function automatic void check_no_flags(string phase);
    check_flags(phase, 0, 0, 0, 0, 0, 0);
  endfunction

  // configuration driver

  // inputs change on the falling edge, away from the rising edge of the
  // partition's gated clock. A request is presented from the first cycle after
  // a reset, held through the cycle of its acknowledge and withdrawn when a
  // reset begins.
  cfg_request_t cfg_current;

  initial begin
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    forever begin
      @(negedge core_clk);
      if (cycle < release_cycle) begin
        cfg_busy = 1'b0;
      end
      else if (cycle != reset_cycle && cfg_ack === 1'b1) begin
        if (!cfg_busy)
          fail("cfg_ack without a request");
        else
          cfg_done(cfg_current, cycle);
        cfg_busy = 1'b0;
        continue;
      end
      if (!cfg_busy && cycle >= release_cycle && cfg_queue.size() != 0 && cycle >= int'(cfg_queue[0].earliest)) begin
        cfg_current = cfg_queue.pop_front();
        cfg_busy = 1'b1;
        cfg_valid <= 1'b1;
        cfg_addr <= {cfg_current.kind, cfg_current.index};
        cfg_data <= cfg_current.data;
        cfg_taken = cycle < quiet_until ? quiet_until : cycle;
        cfg_presented = cycle;
        if (cfg_current.kind == CFG_COMMIT) begin
          if (debug)
            note("commit presented");
          commit_pending = 1'b1;
          commit_values = shadow;
          commit_expect();
        end
      end
      else if (!cfg_busy) begin
        cfg_valid <= 1'b0;
        cfg_addr <= {filler32()[1:0], 10'(filler32())};
        cfg_data <= {filler32(), filler32()};
      end
    end
  end

  // acknowledge of a write
  function automatic void cfg_done(cfg_request_t request, int ack_cycle);
    int word;
    int latency;
    int expected;
    cfg_acks++;
    latency = ack_cycle - cfg_taken;
    expected = ack_latency(request.kind, cfg_presented);
    if (expected > 0) begin
      exact_acks++;
      if (latency != expected)
        fail($sformatf("write of kind %0d acknowledged %0d cycles after it was presented, expected %0d (root gate %s)",
                       request.kind, latency, expected, gate_open(cfg_presented) ? "open" : "closed"));
    end
    else if (request.kind != CFG_COMMIT && (latency < 2 || latency > (request.kind == CFG_CAL ? 4 : 3)))
      fail($sformatf("write of kind %0d acknowledged %0d cycles after it was presented", request.kind, latency));
    case (request.kind)
      CFG_CAL: begin
        word = int'(request.index);
        cal_previous[word] = cal_value[word];
        cal_value[word] = request.data;
        cal_ack_cycle[word] = ack_cycle;
        cal_bad[word] = '0;
      end
      CFG_TRIM: begin
        shadow.a[request.index[3:0]] = request.data[31:0];
        shadow.inv_a[request.index[3:0]] = request.data[63:32];
      end
      CFG_TEMP: begin
        shadow.temp_scale = request.data[15:0];
      end
      default: begin
        commit_done(ack_cycle);
      end
    endcase
  endfunction

  // the root gate passes the edge at the end of cycle k when an enable term was
  // seen in cycle k-1. The drain counter, loaded by a beat in cycle n, is a
  // term from cycle n+1 to n+38.
  function automatic bit gate_open(int presented);
    int previous;
    previous = presented - 1;
    if (term_seen[previous % HISTORY] == previous)
      return 1'b1;
    for (int beat = previous - (PART_LATENCY - 1); beat <= previous; beat++)
      if (beat_seen[beat % HISTORY] == beat)
        return 1'b1;
    return 1'b0;
  endfunction

  // a write presented with the gate open is taken at the end of its cycle,
  // otherwise one cycle later. A trim entry or temperature scale is
  // acknowledged two cycles after it was taken, a calibration word in the
  // cycle after its write, which gives way to a calibration read. Requests
  // near the end of the sweep are left to the range check.
  function automatic int ack_latency(logic [1:0] kind, int presented);
    int write_cycle;
    if (kind == CFG_COMMIT || presented <= quiet_until + 3)
      return -1;
    write_cycle = presented + (gate_open(presented) ? 1 : 2);
    if (kind != CFG_CAL)
      return write_cycle + 1 - presented;
    if (cal_read_seen[write_cycle % HISTORY] == write_cycle)
      write_cycle++;
    return write_cycle + 1 - presented;
  endfunction

  // a commit loads at the commit point of the first frame start whose pixel 0
  // reaches the lookup stage with the request held, and is acknowledged in the
  // next cycle.
  function automatic int commit_read();
    int read;
    read = -1;
    foreach (frame_start_cycle[candidate]) begin
      if (frame_start_cycle[candidate] >= cfg_taken - COMMIT_POINT_CYCLE + 1
          && (read < 0 || frame_start_cycle[candidate] < frame_start_cycle[read]))
        read = candidate;
    end
    return read;
  endfunction

  function automatic void commit_done(int ack_cycle);
    int read;
    read = commit_read();
    commit_pending = 1'b0;
    commit_due_cycle = -1;
    commits_done++;
    if (read < 0) begin
      fail("commit acknowledged before its frame start");
      return;
    end
    if (ack_cycle != frame_start_cycle[read] + COMMIT_POINT_CYCLE + 1)
      fail($sformatf("commit acknowledged in cycle %0d, expected %0d", ack_cycle,
                     frame_start_cycle[read] + COMMIT_POINT_CYCLE + 1));
    active = commit_values;
    read_config[read] = active;
  endfunction

  function automatic void commit_expect();
    int read;
    read = commit_read();
    if (commit_pending && commit_due_cycle < 0 && read >= 0)
      commit_due_cycle = frame_start_cycle[read] + COMMIT_POINT_CYCLE + 1;
  endfunction

  function automatic void queue_cfg(logic [1:0] kind, int index, logic [63:0] data, int earliest = 0);
    cfg_request_t request;
    request.kind = kind;
    request.index = 10'(index);
    request.data = data;
    request.earliest = 32'(earliest);
    cfg_queue.push_back(request);
  endfunction

  function automatic logic [63:0] cal_word(int word);
    logic [63:0] value;
    for (int field = 0; field < FIELDS; field++) begin
      value[16*field +: 16] = {random32()[0], 4'(random_below(TRIM_ENTRIES)), 11'(random_below(2048))};
      if (chance(70))
        value[16*field +: 11] = 11'(random_below(64));
    end
    return value;
  endfunction

  function automatic logic [63:0] trim_entry(longint a_word);
    longint inv_a_word;
    inv_a_word = ((64'd1 << 42) + a_word / 2) / a_word;
    if (inv_a_word > 64'hffffff)
      inv_a_word = 64'hffffff;
    return {32'(inv_a_word), 32'(a_word)};
  endfunction

  // trims span a dead time per count from 2^-6 down to 2^-11, so that sums of
  // a few reads fall on either side of the peak of the curve.
  function automatic logic [63:0] random_trim();
    longint a_word;
    a_word = longint'(random_range(32'h0800_0000, 32'h7fff_ffff)) << random_below(6);
    if (a_word > 64'hffff_ffff)
      a_word = 64'hffff_ffff;
    return trim_entry(a_word);
  endfunction

  task automatic wait_cfg_idle();
    int waited;
    waited = 0;
    while (cfg_queue.size() != 0 || cfg_busy) begin
      step();
      waited++;
      if (waited == 20 * CAL_WORDS) begin
        fail("configuration requests not acknowledged");
        cfg_queue.delete();
        break;
      end
    end
  endtask

  // readout driver

  task automatic step();
    @(negedge core_clk);
    wake <= 1'b0;
    beat_valid <= 1'b0;
    beat_sof <= 1'b0;
    beat_resync <= 1'b0;
    beat_empty <= 1'b0;
    beat_data <= {filler32()[15:0], filler32()};
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step();
  endtask

  function automatic logic [BEAT_W-1:0] next_readings(int beat);
    logic [BEAT_W-1:0] data;
    for (int reading = 0; reading < READINGS; reading++) begin
      int pixel;
      int delta;
      pixel = READINGS * beat + reading;
      delta = int'(pixel_rate[pixel]) + random_range(-reading_noise, reading_noise);
      if (delta < 0)
        delta = 0;
      if (delta > 63)
        delta = 63;
      counter[pixel] = counter[pixel] + READING_W'(delta);
      data[READING_W*reading +: READING_W] = counter[pixel];
    end
    return data;
  endfunction

  // one beat on the slot grid, at least gap cycles after the last
  task automatic send_beat(bit sof, bit resync, bit empty, logic [BEAT_W-1:0] data, int gap = 0);
    int target;
    target = last_beat_cycle + SLOT_CYCLES + gap;
    if (target < cycle + 1)
      target = cycle + 1;
    while ((target - grid_phase) % SLOT_CYCLES != 0)
      target++;
    while (cycle < target - 1)
      step();
    wake <= 1'b1;
    step();
    beat_valid <= 1'b1;
    beat_sof <= sof;
    beat_resync <= resync;
    beat_empty <= empty;
    beat_data <= data;
    beat_due(cycle, sof, resync, empty, data);
    if (debug && (sof || beat_index % 128 == 1))
      note($sformatf("beat %0d of read %0d sof %b resync %b empty %b closing %b", beat_index - 1, read_id, sof, resync, empty, read_closing));
    last_beat_cycle = cycle;
    step();
  endtask

  // model update and results of one beat
  function automatic void beat_due(int arrival, bit sof, bit resync, bit empty, logic [BEAT_W-1:0] data);
    result_due_t due [SLOT_CYCLES];
    bit closing;
    if (sof) begin
      read_id++;
      beat_index = 0;
      read_closing = !resync;
      frame_start_cycle[read_id] = arrival;
      read_config[read_id] = active;
      commit_expect();
    end
    else if (beat_index == BEATS_PER_READ) begin
      read_id++;
      beat_index = 0;
      read_closing = 1'b0;
    end
    closing = read_closing && !resync;
    for (int i = 0; i < SLOT_CYCLES; i++) begin
      due[i] = '0;
      due[i].sof = sof && closing && i == 0;
      due[i].zero = empty;
      due[i].read = 32'(read_id);
      due[i].beat_cycle = 32'(arrival);
    end
    for (int reading = 0; reading < READINGS; reading++) begin
      int pixel;
      int lane;
      int slot_cycle;
      pixel_update_t update;
      pixel = READINGS * beat_index + reading;
      lane = reading % LANES;
      slot_cycle = reading / LANES;
      due[slot_cycle].pixel[lane] = 16'(pixel);
      due[slot_cycle].known[lane] = pixel_known[pixel];
      if (empty)
        continue;
      due[slot_cycle].fresh[lane] = pixel_state[pixel].fresh;
      update = pixel_update(pixel_state[pixel], data[READING_W*reading +: READING_W], closing, resync);
      due[slot_cycle].closed_sum[lane] = update.closed_sum;
      pixel_state[pixel] = update.state;
      if (resync)
        pixel_known[pixel] = 1'b1;
    end
    beat_index++;
    if (closing && !empty)
      cal_read_seen[(arrival + CAL_READ_CYCLE) % HISTORY] = arrival + CAL_READ_CYCLE;
    if (closing) begin
      for (int i = 0; i < SLOT_CYCLES; i++)
        results_due[arrival + PART_LATENCY - (SLOT_CYCLES - 1) + i] = due[i];
    end
  endfunction

  // one read of the array
  typedef enum int {
    READ_CLOSING,
    READ_ACCUMULATE,
    READ_RESYNC
  } read_kind_e;

  task automatic send_read(read_kind_e kind, int beats = BEATS_PER_READ, int gap_percent = 0,
                           int gap_max = 0, int empty_percent = 0, bit first_empty = 1'b0);
    for (int beat = 0; beat < beats; beat++) begin
      int gap;
      bit sof;
      bit resync;
      bit empty;
      gap = chance(gap_percent) ? SLOT_CYCLES * random_range(1, gap_max) : 0;
      sof = (beat == 0) && (kind != READ_ACCUMULATE);
      resync = (kind == READ_RESYNC);
      empty = chance(empty_percent) || (beat == 0 && first_empty);
      send_beat(sof, resync, empty, next_readings(beat), gap);
    end
  endtask

  task automatic drain();
    idle(DRAIN_CYCLES);
    if (results_due.size() != 0)
      fail($sformatf("%0d results still due after the drain", results_due.size()));
  endtask

  // reset and clear sweep

  function automatic void clear_model();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      pixel_state[pixel] = fresh_pixel();
      pixel_known[pixel] = 1'b1;
    end
    for (int word = 0; word < CAL_WORDS; word++) begin
      cal_value[word] = '0;
      cal_previous[word] = '0;
      cal_ack_cycle[word] = -1;
      cal_bad[word] = '0;
    end
    shadow = '0;
    active = '0;
    read_config.delete();
    frame_start_cycle.delete();
    results_due.delete();
    read_closing = 1'b0;
    beat_index = 0;
    commit_pending = 1'b0;
    commit_due_cycle = -1;
    cfg_queue.delete();
  endfunction

  // holds the reset for its minimum length. The clear sweep then runs from the
  // first cycle with core_rst_n high, and the first beat may arrive 256
  // cycles later.
  task automatic reset_partition(bit wait_sweep = 1'b1, bit cfg_at_release = 1'b0, bit exact_grid = 1'b0);
    reset_cycle = cycle;
    if (debug)
      note("core_rst_n low");
    release_cycle = 32'h7fff_ffff;
    quiet_until = 32'h7fff_ffff;
    core_rst_n <= 1'b0;
    step();
    clear_model();
    repeat (RESET_CYCLES - 2)
      step();
    release_cycle = cycle + 1;
    quiet_until = release_cycle + SWEEP_CYCLES;
    if (cfg_at_release)
      release_configuration();
    step();
    core_rst_n <= 1'b1;
    for (int bit_index = 0; bit_index < PART_FLAG_W; bit_index++)
      flag_cycles[bit_index] = 0;
    clear_flag_log();
    last_beat_cycle = cycle + SWEEP_CYCLES - SLOT_CYCLES;
    grid_phase = (cycle + SWEEP_CYCLES + (exact_grid ? 0 : random_below(SLOT_CYCLES))) % SLOT_CYCLES;
    if (wait_sweep)
      idle(SWEEP_CYCLES);
  endtask

  // requests waiting at the end of a reset
  function automatic void release_configuration();
    for (int entry = 0; entry < TRIM_ENTRIES; entry++)
      queue_cfg(CFG_TRIM, entry, random_trim());
    for (int word = 0; word < 8; word++)
      queue_cfg(CFG_CAL, random_below(CAL_WORDS), cal_word(0));
    queue_cfg(CFG_TEMP, 0, 64'(random_range(0, 65535)));
    queue_cfg(CFG_COMMIT, 0, '0);
  endfunction

  // configuration of a whole partition
  task automatic load_calibration(bit stopped = 1'b1);
    for (int word = 0; word < CAL_WORDS; word++)
      queue_cfg(CFG_CAL, word, cal_word(word));
    if (stopped)
      wait_cfg_idle();
  endtask

  task automatic load_trims();
    for (int entry = 0; entry < TRIM_ENTRIES; entry++)
      queue_cfg(CFG_TRIM, entry, random_trim());
    queue_cfg(CFG_TEMP, 0, 64'(random_range(0, 3 * 4096)));
    queue_cfg(CFG_COMMIT, 0, '0);
  endtask

  function automatic void random_rates(int zero_percent = 5);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      pixel_rate[pixel] = READING_W'(random_below(64));
      if (chance(zero_percent))
        pixel_rate[pixel] = '0;
      counter[pixel] = READING_W'(random_below(64));
    end
  endfunction

  // tests

  task automatic start_frames();
    random_rates();
    load_calibration();
    load_trims();
    send_read(READ_RESYNC);
    send_read(READ_ACCUMULATE);
  endtask

  task automatic test_workload();
    int first_beat;
    int beats_sent;
    start_frames();
    first_beat = last_beat_cycle + SLOT_CYCLES;
    beats_sent = 0;
    // sustained readout: the pipeline is already full from the first
    // frame's reads, and the window ends with the last input beat
    $display("FIGURE readout_start_ns %0.1f", $realtime);
    for (int frame = 0; frame < 3; frame++) begin
      send_read(READ_CLOSING);
      send_read(READ_ACCUMULATE);
      beats_sent += 2 * BEATS_PER_READ;
    end
    $display("FIGURE readout_end_ns %0.1f", $realtime);
    $display("FIGURE lane_fill_pct %0.1f",
             100.0 * real'(beats_sent) * SLOT_CYCLES / real'(last_beat_cycle + SLOT_CYCLES - first_beat));
    drain();
    check_no_flags("workload");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    idle(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // reset in traffic, clear sweep and the first accesses after both
  task automatic test_sweep();
    int stop_beat;

    // traffic, then a reset in the middle of a closing read
    start_frames();
    stop_beat = random_range(60, 400);
    send_read(READ_CLOSING, stop_beat);
    idle(random_below(PART_LATENCY));
    queue_cfg(CFG_CAL, random_below(CAL_WORDS), cal_word(0));
    step();
    reset_partition(.wait_sweep(1'b0), .cfg_at_release(1'b1), .exact_grid(1'b1));
    random_rates();

    // first read after the sweep stores, the next one closes
    send_read(READ_CLOSING);
    send_read(READ_CLOSING);
    send_read(READ_ACCUMULATE, 100);
    drain();
    check_no_flags("first frames after the sweep");

    // a reset during the clear sweep restarts it
    reset_partition(.wait_sweep(1'b0));
    idle(random_range(1, SWEEP_CYCLES - 1));
    reset_partition(.wait_sweep(1'b0), .exact_grid(1'b1));
    queue_cfg(CFG_CAL, 0, cal_word(0), cycle + SWEEP_CYCLES);
    queue_cfg(CFG_TRIM, 0, random_trim(), cycle + SWEEP_CYCLES);

    // the configuration is cleared, so results fall to zero
    send_read(READ_RESYNC);
    send_read(READ_ACCUMULATE);
    send_read(READ_CLOSING);
    drain();
    check_no_flags("frames with a cleared configuration");

    // configuration restored
    load_calibration();
    load_trims();
    send_read(READ_CLOSING);
    send_read(READ_CLOSING, 64);
    drain();
    check_no_flags("frames after a new configuration");

    // a reset in the cycle before the first result of a frame leaves
    send_read(READ_CLOSING, 9);
    while (cycle < frame_start_cycle[read_id] + PART_LATENCY - SLOT_CYCLES)
      step();
    fork
      watch_sweep();
      reset_partition();
    join

    // the reset clears the beat count, so a read without beat_sof starts at
    // beat 0. A new trim table keeps the results from falling to zero.
    load_trims();
    send_read(READ_ACCUMULATE);
    send_read(READ_CLOSING, 32);
    drain();
    check_no_flags("frames after a reset before a frame start left");
  endtask

  // the sweep writes one row of all twelve banks in a cycle, row 0 in reset.
  // Each write is seen through a store fault with an empty mask, from the third
  // cycle of the reset, once the write-backs in flight are done.
  localparam int SRAMS = 12;
  localparam int ROWS = 256;

  task automatic watch_sweep();
    bit row_written [ROWS];
    int rows;
    bit reset_row_written;
    for (int row = 0; row < ROWS; row++)
      row_written[row] = 1'b0;
    reset_row_written = 1'b0;
    repeat (3)
      @(negedge core_clk);
    arm(FAULT_STORE, 64'd0, SRAMS);
    while (quiet_until == 32'h7fff_ffff || cycle <= quiet_until + 1) begin
      @(negedge core_clk);
      if (applied_address.size() != 0) begin
        if (applied_address.size() != SRAMS)
          fail($sformatf("sweep wrote %0d banks in one cycle", applied_address.size()));
        foreach (applied_address[write])
          if (applied_address[write] != applied_address[0])
            fail($sformatf("sweep wrote rows %0d and %0d in one cycle", applied_address[0], applied_address[write]));
        row_written[applied_address[0]] = 1'b1;
        if (cycle < release_cycle && applied_address[0] == 0)
          reset_row_written = 1'b1;
      end
      arm(FAULT_STORE, 64'd0, SRAMS);
    end
    disarm();
    rows = 0;
    foreach (row_written[row])
      rows += row_written[row];
    if (rows != ROWS)
      fail($sformatf("sweep wrote %0d of %0d rows", rows, ROWS));
    if (!reset_row_written)
      fail("sweep did not write row 0 in reset");
  endtask

  // cut-short, resynchronizing and empty reads
  task automatic test_resync();
    start_frames();
    send_read(READ_CLOSING);
    send_read(READ_ACCUMULATE, random_range(20, 400));
    send_read(READ_RESYNC, BEATS_PER_READ, 0, 0, 10);
    send_read(READ_ACCUMULATE, BEATS_PER_READ, 0, 0, 10);
    send_read(READ_CLOSING, BEATS_PER_READ, 0, 0, 10);
    send_read(READ_CLOSING, random_range(20, 400), 0, 0, 10);
    send_read(READ_RESYNC, random_range(20, 400));
    send_read(READ_RESYNC);
    send_read(READ_CLOSING);
    send_read(READ_CLOSING, BEATS_PER_READ, 0, 0, 10, 1'b1);
    send_read(READ_ACCUMULATE, BEATS_PER_READ, 0, 0, 10);
    send_read(READ_CLOSING, BEATS_PER_READ, 0, 0, 30);
    drain();
    check_no_flags("resynchronizing and empty reads");
  endtask

  // first cycle of the next beat, with no gap
  function automatic int next_slot();
    int target;
    target = last_beat_cycle + SLOT_CYCLES;
    if (target < cycle + 1)
      target = cycle + 1;
    while ((target - grid_phase) % SLOT_CYCLES != 0)
      target++;
    return target;
  endfunction

  task automatic test_config();
    int first;
    int beat;
    int word;
    config_t values_before;

    start_frames();

    // calibration writes in free cycles of an accumulating and a closing read
    word = random_below(CAL_WORDS);
    first = next_slot();
    for (int write = 0; write < 64; write++)
      queue_cfg(CFG_CAL, (word + 7 * write) % CAL_WORDS, cal_word(0), first + 32 * write);
    send_read(READ_ACCUMULATE);
    first = next_slot();
    for (int write = 64; write < 128; write++)
      queue_cfg(CFG_CAL, (word + 7 * write) % CAL_WORDS, cal_word(0), first + 32 * write);
    send_read(READ_CLOSING);
    send_read(READ_ACCUMULATE);

    // calibration writes that meet the closing read of their own word
    wait_cfg_idle();
    first = next_slot();
    for (int write = 0; write < 24; write++) begin
      beat = 8 + 20 * write;
      queue_cfg(CFG_CAL, 2 * beat + write % 2, cal_word(0),
                first + SLOT_CYCLES * beat + random_range(-2, 6));
    end
    send_read(READ_CLOSING);
    send_read(READ_CLOSING);
    drain();
    check_no_flags("calibration writes");

    // calibration writes presented with a closing beat, empty or not. An
    // empty beat reads no bank, so it does not hold the write back.
    first = next_slot();
    for (int write = 0; write < 32; write++) begin
      beat = 16 * (write / 2) + 5 + write % 2;
      queue_cfg(CFG_CAL, random_below(CAL_WORDS), cal_word(0), first + SLOT_CYCLES * beat);
    end
    for (beat = 0; beat < BEATS_PER_READ; beat++)
      send_beat(beat == 0, 1'b0, beat % 16 == 5, next_readings(beat));
    send_read(READ_ACCUMULATE);
    drain();
    check_no_flags("calibration writes against empty beats");

    // trim and temperature writes during a closing read stay in the shadow copy
    values_before = active;
    first = next_slot();
    for (int entry = 0; entry < TRIM_ENTRIES; entry++)
      queue_cfg(CFG_TRIM, entry, random_trim(), first + 40 * entry);
    queue_cfg(CFG_TEMP, 0, 64'(random_range(0, 65535)), first + 700);
    send_read(READ_CLOSING);
    send_read(READ_CLOSING);
    if (active != values_before)
      fail("shadow writes reached the active copy without a commit");

    // a commit in a closing read waits for the next frame start
    first = next_slot();
    queue_cfg(CFG_COMMIT, 0, '0, first + SLOT_CYCLES * random_range(8, 500));
    send_read(READ_CLOSING);
    if (commit_pending !== 1'b1)
      fail("commit acknowledged in the middle of a read");
    send_read(READ_CLOSING);
    if (commit_pending !== 1'b0 || active == values_before)
      fail("commit not loaded at the frame start");

    // a commit with the readout stopped waits for the readout
    drain();
    queue_cfg(CFG_TRIM, random_below(TRIM_ENTRIES), random_trim());
    queue_cfg(CFG_TEMP, 0, 64'(random_range(0, 65535)));
    queue_cfg(CFG_COMMIT, 0, '0);
    idle(600);
    if (commit_pending !== 1'b1)
      fail("commit acknowledged with the readout stopped");
    send_read(READ_RESYNC);
    send_read(READ_CLOSING);

    // commits around frame starts of back-to-back one-read frames
    for (int frame = 0; frame < 4; frame++) begin
      first = next_slot();
      queue_cfg(CFG_TRIM, random_below(TRIM_ENTRIES), random_trim(), first - 200);
      queue_cfg(CFG_COMMIT, 0, '0, first + random_range(-6, 6) + (frame == 3 ? PART_LATENCY : 0));
      send_read(READ_CLOSING);
    end
    send_read(READ_CLOSING);
    drain();
    check_no_flags("commits");
  endtask

  // field positions of a state pixel, used only to aim faults
  localparam int STATE_SUM_LSB = 6;
  localparam int STATE_FRESH_BIT = 29;
  localparam int STATE_PIXEL_W = 32;

  task automatic test_faults();
    int injections;
    int parity_due;
    int residue_due;
    int bit_index;
    int words [3];

    // a residue fault in the first beat after a gap that followed fresh
    // pixels, which must not mark the next pixel fresh. Each lane takes its
    // own, aimed by the lane's name, because the lanes flag in one pulse.
    // Beats 16 to 31 are still fresh when the second lane's gap begins.
    random_rates();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat = lane; beat < 16 * (lane + 1); beat++)
        send_beat(beat == 0, 1'b1, 1'b0, next_readings(beat));
      idle(5 * SLOT_CYCLES);
      flags_timed = 1'b1;
      bit_index = STATE_SUM_LSB + random_below(SUM_W);
      arm(FAULT_READ, 64'd1 << bit_index, 1, $sformatf("g_lane[%0d]", lane));
      send_beat(1'b1, 1'b1, 1'b0, next_readings(0));
      expect_fault_flags(last_beat_cycle, 0, bit_index);
      drain();
      if (armed)
        fail($sformatf("read fault for lane %0d not taken", lane));
      check_flags($sformatf("residue fault after fresh pixels in lane %0d", lane), 1, 1, 0, 0, 1, 1);
    end
    mark_state_unknown();

    start_frames();

    // one read fault at every bit of a state word, each on another word. Each
    // is armed after the reads of the beat before and taken by the first read
    // of the next beat, so a bank clocked without a request would take it
    // early.
    injections = 0;
    parity_due = 0;
    residue_due = 0;
    flags_timed = 1'b1;
    for (int beat = 0; beat < BEATS_PER_READ; beat++) begin
      if (beat >= 8 && beat % 4 == 0 && injections < 2 * STATE_PIXEL_W) begin
        idle(SLOT_CYCLES);
        arm(FAULT_READ, 64'd1 << injections);
        count_fault(injections, parity_due, residue_due);
        send_beat(1'b0, 1'b0, 1'b0, next_readings(beat), SLOT_CYCLES * random_range(1, 4));
        expect_fault_flags(last_beat_cycle, injections / STATE_PIXEL_W, injections);
        injections++;
      end
      else begin
        send_beat(1'b0, 1'b0, 1'b0, next_readings(beat));
      end
    end
    drain();
    if (injected != injections + LANES)
      fail($sformatf("%0d of %0d read faults taken", injected - LANES, injections));
    mark_state_unknown();
    check_flags("state read faults", parity_due, parity_due, 0, 0, residue_due, residue_due);

    // stored faults show at the next read of their word
    injections = 0;
    parity_due = 0;
    residue_due = 0;
    for (int beat = 0; beat < BEATS_PER_READ; beat++) begin
      if (beat >= 8 && beat % 32 == 0) begin
        bit_index = injections < 2 ? STATE_FRESH_BIT + STATE_PIXEL_W * injections : stored_fault_bit();
        arm(FAULT_STORE, 64'd1 << bit_index);
        count_fault(bit_index, parity_due, residue_due);
        injections++;
      end
      send_beat(beat == 0, 1'b1, 1'b0, next_readings(beat));
    end
    drain();
    check_flags("resynchronizing read after the read faults", 0, 0, 0, 0, 0, 2 * STATE_PIXEL_W);
    send_read(READ_ACCUMULATE);
    drain();
    check_flags("stored state faults", parity_due, parity_due, 0, 0, residue_due, residue_due);
    mark_state_unknown();
    send_read(READ_RESYNC);
    drain();
    check_flags("resynchronizing read after the stored faults", 0, 0, 0, 0, 0, injections);

    // residue: a sum bit and a reading bit flipped together keep the parity
    send_read(READ_ACCUMULATE);
    injections = 0;
    for (int beat = 0; beat < BEATS_PER_READ; beat++) begin
      if (beat >= 8 && beat % 64 == 0) begin
        arm(FAULT_READ, (64'd1 << (STATE_SUM_LSB + random_below(SUM_W))) | 64'd1);
        injections++;
      end
      send_beat(1'b0, 1'b0, 1'b0, next_readings(beat));
    end
    drain();
    check_flags("residue faults", 0, 0, 0, 0, injections, injections);
    mark_state_unknown();
    send_read(READ_RESYNC);
    drain();
    check_flags("resynchronizing read after the residue faults", 0, 0, 0, 0, injections, injections);

    // faults aimed at one row, taken by both lanes in the cycle that reads it
    injections = 0;
    parity_due = 0;
    residue_due = 0;
    flags_timed = 1'b1;
    for (int beat = 0; beat < BEATS_PER_READ; beat++) begin
      if (beat >= 8 && beat < BEATS_PER_READ / 4 - 8 && beat % 14 == 8) begin
        int word_in_beat;
        word_in_beat = random_below(2);
        bit_index = random_below(2 * STATE_PIXEL_W);
        arm(FAULT_READ, 64'd1 << bit_index, LANES, "", 2 * beat + word_in_beat);
        count_fault(bit_index, parity_due, residue_due);
        send_beat(1'b0, 1'b0, 1'b0, next_readings(beat));
        expect_fault_flags(last_beat_cycle, 2 * word_in_beat + bit_index / STATE_PIXEL_W, bit_index);
        idle(SLOT_CYCLES);
        if (armed)
          fail($sformatf("state row %0d not read by both lanes in one cycle", 2 * beat + word_in_beat));
        injections++;
      end
      else begin
        send_beat(1'b0, 1'b0, 1'b0, next_readings(beat));
      end
    end
    drain();
    if (armed)
      fail("aimed read fault not taken");
    check_flags("aimed read faults", parity_due, parity_due, 0, 0, residue_due, residue_due);
    mark_state_unknown();
    send_read(READ_RESYNC);
    drain();
    check_flags("resynchronizing read after the aimed faults", 0, 0, 0, 0, 0, residue_due);

    // calibration read faults aimed at the row of a closing beat, taken by
    // both lanes in the cycle that reads it. Field k of the word belongs to
    // pixel k of the beat.
    injections = 0;
    flags_timed = 1'b1;
    for (int beat = 0; beat < BEATS_PER_READ; beat++) begin
      if (beat % 24 == 8 && beat < BEATS_PER_READ / 2) begin
        bit_index = random_below(64);
        arm(FAULT_READ, 64'd1 << bit_index, LANES, "", beat);
        for (int lane = 0; lane < LANES; lane++)
          cal_bad[2 * beat + lane] = '1;
        send_beat(beat == 0, 1'b0, 1'b0, next_readings(beat));
        flag_expected[CHECK_FLAGS * (last_beat_cycle + CAL_FLAG_CYCLE + bit_index / 16) + 1] = 1'b1;
        idle(2);
        if (armed)
          fail($sformatf("calibration row %0d not read by both lanes in one cycle", beat));
        injections++;
      end
      else begin
        send_beat(beat == 0, 1'b0, 1'b0, next_readings(beat));
      end
    end
    drain();
    check_flags("aimed calibration read faults", 0, 0, injections, injections, 0, 0);

    // a read fault leaves the stored word intact
    for (int beat = 8; beat < BEATS_PER_READ / 2; beat += 24)
      for (int lane = 0; lane < LANES; lane++)
        cal_bad[2 * beat + lane] = '0;

    // calibration words corrupted as they are written
    for (int i = 0; i < 3; i++) begin
      words[i] = 2 * (160 * i + random_below(150)) + random_below(2);
      arm(FAULT_STORE, 64'd1 << random_below(64));
      queue_cfg(CFG_CAL, words[i], cal_word(0));
      wait_cfg_idle();
      idle(4);
      if (armed)
        fail("calibration store fault not taken");
      cal_bad[words[i]] = '1;
    end
    send_read(READ_ACCUMULATE);
    send_read(READ_CLOSING);
    drain();
    check_flags("calibration faults", 0, 0, 3, 3, 0, 0);

    // rewritten words are clean again
    for (int i = 0; i < 3; i++)
      queue_cfg(CFG_CAL, words[i], cal_word(0));
    wait_cfg_idle();
    send_read(READ_ACCUMULATE);
    send_read(READ_CLOSING);
    drain();
    check_no_flags("after the faults");
  endtask

  // every flipped bit raises state parity, and one in the sum or the residue
  // also raises the residue flag. A flipped fresh bit makes the pixel fresh,
  // which is checked for parity alone.
  function automatic void count_fault(int bit_index, inout int parity_due, inout int residue_due);
    int field_bit;
    field_bit = bit_index % STATE_PIXEL_W;
    parity_due++;
    if (field_bit >= STATE_SUM_LSB && field_bit < STATE_FRESH_BIT)
      residue_due++;
  endfunction

  // a fault read with pixel i of a beat arriving in cycle n raises state
  // parity in cycle n+6+i and the residue flag in cycle n+7+i
  function automatic void expect_fault_flags(int arrival, int position, int bit_index);
    int field_bit;
    field_bit = bit_index % STATE_PIXEL_W;
    if (debug)
      note($sformatf("fault on bit %0d of pixel %0d of the beat in cycle %0d", bit_index, position, arrival));
    flag_expected[CHECK_FLAGS * (arrival + STATE_FLAG_CYCLE + position)] = 1'b1;
    if (field_bit >= STATE_SUM_LSB && field_bit < STATE_FRESH_BIT)
      flag_expected[CHECK_FLAGS * (arrival + RESIDUE_FLAG_CYCLE + position) + 2] = 1'b1;
  endfunction

  function automatic int stored_fault_bit();
    return random_range(STATE_SUM_LSB, STATE_PIXEL_W - 1) + STATE_PIXEL_W * random_below(2);
  endfunction

  function automatic void mark_state_unknown();
    for (int pixel = 0; pixel < PIXELS; pixel++)
      pixel_known[pixel] = 1'b0;
  endfunction

  // sums across the whole 21-bit range, placed by read faults that replace a
  // state word in both lanes as it is read. Entry 15 is never written, so it
  // keeps the value of the clear sweep.
  localparam int WIDE_BEATS = 16;
  localparam int WIDE_ENTRY = 8;
  localparam int VECTOR_ENTRY = 9;
  localparam int CLEARED_ENTRY = 15;
  localparam logic [SUM_W-1:0] SUM_MAX = '1;

  // first Newton step: closed sum, a and 1/a words on which a partial
  // product of u moves a result (tests/linearizer/first_step_vectors.py)
  localparam int VECTORS = 3;
  localparam logic [SUM_W-1:0] VECTOR_SUM [VECTORS] = '{21'd1024, 21'd1024, 21'd1024};
  localparam logic [31:0] VECTOR_A [VECTORS] = '{32'h0023_6050, 32'h0262_ff20, 32'h03d3_18a0};
  localparam logic [31:0] VECTOR_INV_A [VECTORS] = '{32'h0010_0388, 32'h0010_00eb, 32'h0010_001b};

  // sums around the clamp threshold and the peak of the curve, the largest and
  // smallest trims, and dark counts above the count. Each beat takes one trim
  // entry, and its eight pixels count at rates around that entry's edge.
  task automatic test_edges();
    longint threshold;
    longint a_word [TRIM_ENTRIES];
    int edge_rate [TRIM_ENTRIES];
    logic [63:0] value;

    threshold = longint'(dtl_lin_tables_pkg::Y_MAX) * 16384 - 8192;
    for (int entry = 0; entry < TRIM_ENTRIES; entry++) begin
      a_word[entry] = longint'(random_trim() & 64'hffff_ffff);
      edge_rate[entry] = random_below(64);
    end
    a_word[0] = 64'hffff_ffff;
    edge_rate[0] = 24;
    a_word[1] = (threshold + 39) / 40;
    edge_rate[1] = 40;
    a_word[2] = longint'(2.0 ** 38 / (2.718281828459045 * 50.0) + 0.5);
    edge_rate[2] = 50;
    a_word[3] = 64'd1 << 18;
    edge_rate[3] = 60;
    a_word[4] = (threshold - 1) / 63;
    edge_rate[4] = 60;
    a_word[5] = (threshold + 125) / 126;
    edge_rate[5] = 60;
    a_word[6] = (threshold + 99) / 100;
    edge_rate[6] = 50;

    // exact rates, so that a frame of one read closes at the rate itself
    reading_noise = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      int rate;
      rate = edge_rate[(pixel / READINGS) % 8] + pixel % READINGS - 4;
      pixel_rate[pixel] = READING_W'(rate < 0 ? 0 : rate > 63 ? 63 : rate);
      counter[pixel] = READING_W'(random_below(64));
    end
    for (int word = 0; word < CAL_WORDS; word++) begin
      for (int field = 0; field < FIELDS; field++) begin
        logic [10:0] dark_rate;
        dark_rate = (word / 16) % 2 == 0 ? 11'd0 : (word % 3 == 0 ? 11'd2047 : 11'(random_below(2048)));
        value[16*field +: 16] = {1'b0, 4'((word / 2) % 8), dark_rate};
      end
      queue_cfg(CFG_CAL, word, value);
    end
    for (int entry = 0; entry < CLEARED_ENTRY; entry++)
      queue_cfg(CFG_TRIM, entry, trim_entry(a_word[entry]) | (entry == 7 ? 64'ha500_0000_0000_0000 : 64'd0));
    queue_cfg(CFG_TEMP, 0, 64'd4096);
    wait_cfg_idle();
    queue_cfg(CFG_COMMIT, 0, '0);

    // frames of one read, at unit, largest and zero temperature scale
    send_read(READ_RESYNC);
    send_read(READ_CLOSING);
    queue_cfg(CFG_TEMP, 0, 64'hffff);
    queue_cfg(CFG_COMMIT, 0, '0);
    send_read(READ_CLOSING);
    queue_cfg(CFG_TEMP, 0, 64'd0);
    queue_cfg(CFG_COMMIT, 0, '0);
    send_read(READ_CLOSING);

    // frames of two reads
    send_read(READ_ACCUMULATE);
    send_read(READ_CLOSING);
    drain();
    check_no_flags("linearizer edges");

    wide_sums();
  endtask

  function automatic logic [31:0] state_word(pixel_state_t state);
    logic [30:0] fields;
    fields = {1'b0, state.fresh, state.residue, state.sum, state.last};
    return {^fields, fields};
  endfunction

  function automatic pixel_state_t stored_pixel(logic [SUM_W-1:0] sum, logic [READING_W-1:0] last);
    pixel_state_t state;
    state.last = last;
    state.sum = sum;
    state.residue = residue_of(sum);
    state.fresh = 1'b0;
    return state;
  endfunction

  // word j of beat b holds pixels 8b+4j+2h+l in half h of lane l. Both lanes
  // take the same readings there, so they close the same sums.
  task automatic send_replaced_beat(bit sof, int beat, int word_in_beat, logic [SUM_W-1:0] even_sum,
                                    int even_delta, logic [SUM_W-1:0] odd_sum, int odd_delta);
    logic [BEAT_W-1:0] data;
    pixel_state_t half_state [2];
    data = next_readings(beat);
    for (int half = 0; half < 2; half++) begin
      int reading;
      int pixel;
      reading = 4 * word_in_beat + 2 * half;
      pixel = READINGS * beat + reading;
      data[READING_W*(reading+1) +: READING_W] = data[READING_W*reading +: READING_W];
      counter[pixel + 1] = counter[pixel];
      half_state[half] = stored_pixel(half ? odd_sum : even_sum,
                                      counter[pixel] - READING_W'(half ? odd_delta : even_delta));
      for (int lane = 0; lane < LANES; lane++) begin
        pixel_state[pixel + lane] = half_state[half];
        pixel_known[pixel + lane] = 1'b1;
      end
    end
    arm_replace(FAULT_READ, {state_word(half_state[1]), state_word(half_state[0])}, '1, LANES, "",
                2 * beat + word_in_beat);
    send_beat(sof, 1'b0, 1'b0, data);
    idle(SLOT_CYCLES);
    if (armed)
      fail($sformatf("state row %0d not replaced in both lanes", 2 * beat + word_in_beat));
  endtask

  task automatic wide_sums();
    logic [63:0] value;

    // calibration of beats 0 to 15, without dark counts
    for (int beat = 0; beat < WIDE_BEATS; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value[15:0] = {1'b0, 4'(WIDE_ENTRY), 11'd0};
        value[31:16] = {1'b0, 4'(WIDE_ENTRY), 11'd0};
        value[47:32] = {1'b0, 4'(VECTOR_ENTRY + beat % VECTORS), 11'd0};
        value[63:48] = {1'b0, 4'(CLEARED_ENTRY), 11'd0};
        queue_cfg(CFG_CAL, 2 * beat + lane, value);
      end
    end
    // a = 2^-23 keeps y = 2 sum below the clamp threshold for every sum
    queue_cfg(CFG_TRIM, WIDE_ENTRY, {32'h000f_ffff, 32'h0000_8000});
    for (int vector = 0; vector < VECTORS; vector++)
      queue_cfg(CFG_TRIM, VECTOR_ENTRY + vector, {VECTOR_INV_A[vector], VECTOR_A[vector]});
    wait_cfg_idle();
    queue_cfg(CFG_COMMIT, 0, '0);

    // sums within 63 of 2^21, half of them wrapping in this read, and random
    // sums in the odd halves
    for (int beat = 0; beat < WIDE_BEATS; beat++) begin
      int margin;
      int delta;
      margin = beat < WIDE_BEATS / 2 ? random_below(8) : random_below(63);
      delta = beat % 2 == 0 ? random_range(margin + 1, 63) : random_below(margin + 1);
      send_replaced_beat(1'b0, beat, 0, SUM_MAX - SUM_W'(margin), delta, SUM_W'(random32()), random_below(64));
    end

    // closing read: the wrapped sums close through entry 8, the vectors through
    // their own entries and sums next to 2^21 through the cleared entry
    for (int beat = 0; beat < WIDE_BEATS; beat++)
      send_replaced_beat(beat == 0, beat, 1, VECTOR_SUM[beat % VECTORS], 0,
                         SUM_MAX - SUM_W'(random_below(1024)), 0);
    drain();
    check_no_flags("wide sums");
  endtask

  // gaps between beats, with configuration work in them
  task automatic test_gaps();
    start_frames();
    send_read(READ_ACCUMULATE, BEATS_PER_READ, 30, 12);
    send_read(READ_CLOSING, BEATS_PER_READ, 20, 40);
    idle(random_range(100, 300));
    send_read(READ_ACCUMULATE, BEATS_PER_READ, 5, 100);
    send_read(READ_CLOSING, 1);
    idle(PART_LATENCY + random_range(0, 100));
    send_read(READ_ACCUMULATE, BEATS_PER_READ - 1, 10, 3);
    for (int beat = 0; beat < 40; beat++)
      queue_cfg(CFG_CAL, random_below(CAL_WORDS), cal_word(0), next_slot() + 200);
    send_read(READ_CLOSING, BEATS_PER_READ, 50, 2);
    send_read(READ_RESYNC, BEATS_PER_READ, 10, 20);
    send_read(READ_CLOSING, BEATS_PER_READ, 2, 200);
    drain();
    check_no_flags("gaps");
  endtask

  // main sequence
  string test_name = "workload";
  int seed = 1;

  initial begin
    core_rst_n = 1'b0;
    wake = 1'b0;
    beat_valid = 1'b0;
    beat_sof = 1'b0;
    beat_resync = 1'b0;
    beat_empty = 1'b0;
    beat_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int bit_index = 0; bit_index < PART_FLAG_W; bit_index++)
      flag_cycles[bit_index] = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      term_seen[slot] = -1;
      beat_seen[slot] = -1;
      cal_read_seen[slot] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    repeat (4)
      void'(random32());
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("ERROR: watchdog at cycle %0d", cycle);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    step();
    reset_partition();
    case (test_name)
      "workload": test_workload();
      "sweep": test_sweep();
      "resync": test_resync();
      "config": test_config();
      "faults": test_faults();
      "edges": test_edges();
      "gaps": test_gaps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (cfg_busy || cfg_queue.size() != 0)
      fail("configuration requests left over");
    $display("FIGURE cycles %0d", cycle);
    $display("results %0d, lanes compared %0d, clamp pulses %0d, configuration writes %0d, commits %0d",
             results_checked, lanes_compared, clamps_seen, cfg_acks, commits_done);
    $display("acknowledges timed %0d, flag pulses timed %0d", exact_acks, flags_timed_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end


endmodule

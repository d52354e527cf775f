package dtl_ref_pkg;

  import dtl_pkg::*;

  typedef logic [READING_W-1:0] reading_t;
  typedef logic [SUM_W-1:0] sum_t;

  typedef struct packed {
    reading_t last;
    sum_t sum;
    logic [1:0] residue;
    logic fresh;
  } pixel_state_t;

  typedef struct packed {
    pixel_state_t state;
    logic closed;
    sum_t closed_sum;
  } pixel_update_t;

  // calibration field
  typedef struct packed {
    logic parity;
    logic [3:0] trim;
    logic [10:0] dark_rate;
  } cal_field_t;

  // residue modulo 3

  function automatic logic [1:0] residue_of(sum_t sum);
    return 2'(sum % 3);
  endfunction

  // A sum that wraps past 2^21 loses 2^21, which is 2 modulo 3, so the
  // residue gains 1.
  function automatic logic [1:0] residue_add(logic [1:0] residue, reading_t delta, bit wrap);
    return 2'((int'(residue) + int'(delta) + int'(wrap)) % 3);
  endfunction

  function automatic bit residue_ok(pixel_state_t state);
    return residue_of(state.sum) == state.residue;
  endfunction

  // pixel update

  function automatic reading_t unwrap(reading_t reading, reading_t last);
    return reading - last;
  endfunction

  // A fresh pixel and every pixel of a resynchronizing read only store the
  // reading. A frame start closes the sum and restarts it at zero.
  function automatic pixel_update_t pixel_update(pixel_state_t state, reading_t reading,
                                                 bit frame_start, bit resync);
    pixel_update_t update;
    reading_t delta;

    delta = unwrap(reading, state.last);
    update.closed = 1'b0;
    update.closed_sum = '0;
    update.state.last = reading;
    update.state.fresh = 1'b0;

    if (state.fresh || resync) begin
      update.state.sum = '0;
      update.state.residue = 2'd0;
    end
    else if (frame_start) begin
      update.closed = 1'b1;
      update.closed_sum = state.sum + sum_t'(delta);
      update.state.sum = '0;
      update.state.residue = 2'd0;
    end
    else begin
      update.state.sum = state.sum + sum_t'(delta);
      update.state.residue = residue_add(state.residue, delta, update.state.sum < state.sum);
    end
    return update;
  endfunction

  function automatic pixel_state_t fresh_pixel();
    pixel_state_t state;
    state = '0;
    state.fresh = 1'b1;
    return state;
  endfunction

  // even parity: the parity bit makes the number of ones even

  function automatic logic parity_of(logic [63:0] bits);
    return ^bits;
  endfunction

  function automatic bit parity_ok(logic [63:0] bits_with_parity);
    return ^bits_with_parity == 1'b0;
  endfunction

  function automatic cal_field_t cal_field(logic [10:0] dark_rate, logic [3:0] trim);
    cal_field_t field;
    field.dark_rate = dark_rate;
    field.trim = trim;
    field.parity = parity_of(64'({trim, dark_rate}));
    return field;
  endfunction

  // pixel placement

  // Field k of calibration word w describes pixel 8*(w >> 1) + (w & 1) + 2k,
  // that is the four pixels that one lane takes from one beat.
  function automatic int cal_word_of(int pixel);
    return 2 * (pixel / READINGS) + (pixel % 2);
  endfunction

  function automatic int cal_field_of(int pixel);
    return (pixel % READINGS) / 2;
  endfunction

  function automatic int cal_pixel(int word, int field);
    return READINGS * (word >> 1) + (word & 1) + 2 * field;
  endfunction

  // Output beat i of readout beat b carries pixels 8b+2i and 8b+2i+1 of
  // partition p in slots 2p and 2p+1.
  function automatic int out_slot(int partition, int pixel);
    return 2 * partition + (pixel % 2);
  endfunction

  function automatic int out_cycle(int pixel);
    return (pixel % READINGS) / 2;
  endfunction

  // command words

  function automatic logic [31:0] header(logic [3:0] opcode, logic [2:0] partition,
                                         logic [24:0] argument);
    return {opcode, partition, argument};
  endfunction

  function automatic logic [31:0] cal_write_header(logic [2:0] partition, int word);
    return header(OP_CAL_WRITE, partition, 25'(word & 10'h3ff));
  endfunction

  function automatic logic [31:0] trim_write_header(logic [2:0] partition, int entry);
    return header(OP_TRIM_WRITE, partition, 25'(entry & 4'hf));
  endfunction

  function automatic logic [31:0] temp_write_header(logic [2:0] partition, logic [15:0] scale);
    return header(OP_TEMP_WRITE, partition, 25'(scale));
  endfunction

  function automatic logic [31:0] commit_header();
    return header(OP_COMMIT, 3'd0, 25'd0);
  endfunction

  // A header is well formed when its opcode is known, its partition is not
  // 6 and every bit that its opcode does not use is 0.
  function automatic bit header_ok(logic [31:0] word);
    logic [3:0] opcode;
    logic [2:0] partition;
    logic [24:0] used;

    opcode = word[31:28];
    partition = word[27:25];
    case (opcode)
      OP_CAL_WRITE: used = 25'h00003ff;
      OP_TRIM_WRITE: used = 25'h000000f;
      OP_TEMP_WRITE: used = 25'h000ffff;
      OP_COMMIT: used = 25'h0000000;
      default: return 1'b0;
    endcase
    if (opcode != OP_COMMIT && partition == 3'd6)
      return 1'b0;
    return (word[24:0] & ~used) == 25'd0;
  endfunction

  function automatic int payload_words(logic [3:0] opcode);
    return (opcode == OP_CAL_WRITE || opcode == OP_TRIM_WRITE) ? 2 : 0;
  endfunction

  // linearizer, bit for bit as in the linearizer chapter

  localparam int A_FRAC = 38;
  localparam int INV_A_FRAC = 4;
  localparam int TEMP_FRAC = 12;
  localparam logic [15:0] FULL_SCALE = 16'hffff;

  typedef struct packed {
    logic clamp;
    logic [RESULT_W-1:0] result;
  } lin_result_t;

  function automatic logic [2:0] leading_zeros(logic [23:0] v);
    for (int i = 0; i < 7; i++)
      if (v[23-i])
        return 3'(i);
    return 3'd7;
  endfunction

  function automatic logic [23:0] exp_lookup(int step, logic [23:0] x);
    longint base;
    longint delta;
    longint f;
    if (step == 0) begin
      base = longint'(dtl_lin_tables_pkg::EXP0_BASE[x[23:18]]);
      delta = longint'(dtl_lin_tables_pkg::EXP0_DELTA[x[23:18]]);
      f = longint'(x[17:6]);
      return 24'(base + ((delta * f + (1 << 11)) >> 12));
    end
    base = longint'(dtl_lin_tables_pkg::EXP1_BASE[x[23:16]]);
    delta = longint'(dtl_lin_tables_pkg::EXP1_DELTA[x[23:16]]);
    f = longint'(x[15:0]);
    return 24'(base + ((delta * f + (1 << 15)) >> 16));
  endfunction

  function automatic logic [23:0] reciprocal_lookup(int step, logic [23:0] m);
    longint base;
    longint delta;
    longint g;
    if (step == 0) begin
      base = longint'(dtl_lin_tables_pkg::REC0_BASE[m[22:17]]);
      delta = longint'(dtl_lin_tables_pkg::REC0_DELTA[m[22:17]]);
      g = longint'(m[16:5]);
      return 24'(base - ((delta * g + (1 << 11)) >> 12));
    end
    base = longint'(dtl_lin_tables_pkg::REC1_BASE[m[22:15]]);
    delta = longint'(dtl_lin_tables_pkg::REC1_DELTA[m[22:15]]);
    g = longint'(m[14:0]);
    return 24'(base - ((delta * g + (1 << 14)) >> 15));
  endfunction

  // x' = u (1 - x) / (1 - u) with u = y e^x
  function automatic logic [23:0] newton_step(int step, logic [23:0] x, logic [22:0] y);
    logic [23:0] e;
    logic [23:0] u;
    logic [23:0] v;
    logic [2:0] k;
    logic [23:0] m;
    logic [23:0] r;
    logic [23:0] w;
    logic [47:0] p;
    logic [23:0] ps;

    e = exp_lookup(step, x);
    u = 24'((longint'(y) * longint'(e) + (1 << 21)) >> 22);
    v = ~u;
    k = leading_zeros(v);
    m = v << k;
    r = reciprocal_lookup(step, m);
    w = ~x;
    p = 48'(longint'(u) * longint'(w));
    ps = 24'(((longint'(p) << k) + (1 << 23)) >> 24);
    return 24'((longint'(ps) * longint'(r) + (1 << 21)) >> 22);
  endfunction

  function automatic lin_result_t linearize(sum_t sum, logic [31:0] a, logic [31:0] inv_a,
                                            logic [10:0] dark_rate, logic [15:0] temp_scale);
    logic [52:0] product;
    logic [38:0] y_full;
    logic [22:0] y;
    logic [18:0] dark;
    logic fine;
    logic [5:0] index;
    logic [7:0] f;
    logic [23:0] x;
    logic [23:0] count;
    logic signed [24:0] difference;
    logic signed [20:0] rounded;
    lin_result_t outcome;

    product = 53'(longint'(sum) * longint'(a));
    y_full = 39'((product + 53'(1 << 13)) >> 14);
    y = y_full[22:0];
    dark = 19'((longint'(dark_rate) * longint'(temp_scale) + (1 << 7)) >> 8);

    // seed
    fine = y[22:18] == 5'b10111;
    index = fine ? 6'(46 + int'(y[17:13])) : y[22:17];
    f = fine ? y[12:5] : y[16:9];
    x = 24'(longint'(dtl_lin_tables_pkg::SEED_C0[index])
            + longint'(dtl_lin_tables_pkg::SEED_D[index]) * longint'(f));

    x = newton_step(0, x, y);
    x = newton_step(1, x, y);

    // count, dark subtraction, saturation
    count = 24'((longint'(x) * longint'(inv_a[23:0]) + (1 << 23)) >> 24);
    difference = 25'(signed'({1'b0, count}) - signed'({1'b0, dark}));
    rounded = 21'((difference + 25'sd8) >>> 4);
    outcome.clamp = y_full >= 39'(dtl_lin_tables_pkg::Y_MAX);
    if (outcome.clamp || rounded > 21'sd65535)
      outcome.result = FULL_SCALE;
    else if (rounded < 0)
      outcome.result = '0;
    else
      outcome.result = rounded[15:0];
    return outcome;
  endfunction

endpackage

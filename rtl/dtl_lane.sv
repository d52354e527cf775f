module dtl_lane
  import dtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pixel_valid,
  input  logic [PIXEL_W-1:0]   pixel_index,
  input  logic                 pixel_closing,
  input  logic                 pixel_resync,
  input  logic                 pixel_empty,
  input  logic [READING_W-1:0] pixel_reading,
  input  logic [63:0]          state_read_data,
  input  logic [64*CAL_BEAT_WORDS-1:0] cal_read_data,
  output logic [3:0]           lookup_trim,
  input  logic [63:0]          lookup_entry,
  input  logic [15:0]          temp_scale,
  output logic                 lin_valid,
  output logic [SUM_W-1:0]     lin_sum,
  output logic [31:0]          lin_a,
  output logic [31:0]          lin_inv_a,
  output logic [10:0]          lin_dark_rate,
  output logic [15:0]          lin_temp_scale,
  output logic [63:0]          write_data,
  output logic                 state_parity_error,
  output logic                 cal_parity_error,
  output logic                 residue_error
);

  // state pixel fields
  localparam int LAST_LSB = 0;
  localparam int SUM_LSB = 6;
  localparam int RESIDUE_LSB = 27;
  localparam int FRESH_BIT = 29;

  // calibration field
  localparam int DARK_LSB = 0;
  localparam int TRIM_LSB = 11;

  function automatic logic [1:0] mod3_add(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= 3'd3) begin
      total = total - 3'd3;
    end
    return total[1:0];
  endfunction

  // base-4 digits are congruent to their value modulo 3, so they are reduced in a balanced tree
  function automatic logic [1:0] mod3(input logic [31:0] value);
    logic [1:0] node [16];
    for (int digit = 0; digit < 16; digit++) begin
      node[digit] = (value[2*digit +: 2] == 2'd3) ? 2'd0 : value[2*digit +: 2];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int digit = 0; digit < width; digit++) begin
        node[digit] = mod3_add(node[2*digit], node[2*digit+1]);
      end
    end
    return node[0];
  endfunction

  logic [31:0]          stored;
  logic [READING_W-1:0] stored_last;
  logic [SUM_W-1:0]     stored_sum;
  logic [1:0]           stored_residue;
  logic                 stored_fresh;
  logic [1:0]           half_parity;
  logic [4*CAL_BEAT_WORDS-1:0] field_parity;
  logic [PIXEL_W-1:0]   cal_slot;
  logic [14:0]          cal_field;
  logic                 update;
  logic                 gives_result;
  logic [READING_W-1:0] delta;

  logic                 u2_valid;
  logic                 u2_index;
  logic                 u2_fresh;
  logic                 u2_restart;
  logic                 u2_result;
  logic [READING_W-1:0] u2_reading;
  logic [SUM_W-1:0]     u2_sum;
  logic [1:0]           u2_residue;
  logic [READING_W-1:0] u2_delta;
  logic [3:0]           u2_trim;
  logic [10:0]          u2_dark_rate;

  logic [SUM_W-1:0]     sum_next;
  logic                 sum_carry;
  logic [1:0]           sum_mod3;
  logic [1:0]           delta_mod3;
  logic [1:0]           residue_next;

  logic                 u3_valid;
  logic                 u3_index;
  logic [28:0]          u3_pixel;
  logic [29:0]          write_even;
  logic [29:0]          write_odd;

  // unwrap and checks
  assign stored = pixel_index[0] ? state_read_data[63:32] : state_read_data[31:0];
  assign stored_last = stored[LAST_LSB +: READING_W];
  assign stored_sum = stored[SUM_LSB +: SUM_W];
  assign stored_residue = stored[RESIDUE_LSB +: 2];
  assign stored_fresh = stored[FRESH_BIT];

  assign update = pixel_valid && !pixel_empty;
  assign gives_result = pixel_closing && !stored_fresh;
  assign delta = pixel_reading - stored_last;

  // one lane takes reading i from field i >> 1 of the beat's word i & 1
  if (CAL_BEAT_WORDS == 2) begin : g_two_words
    assign cal_slot = {pixel_index[0], pixel_index[PIXEL_W-1:1]};
  end else begin : g_one_word
    assign cal_slot = pixel_index;
  end

  assign cal_field = cal_read_data[16*cal_slot +: 15];

  // parity of every half and field before the select, to keep the select off the xor trees
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_parity[half] = ^state_read_data[32*half +: 32];
    end
    for (int field = 0; field < 4 * CAL_BEAT_WORDS; field++) begin
      field_parity[field] = ^cal_read_data[16*field +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
      state_parity_error <= 1'b0;
      cal_parity_error <= 1'b0;
    end else begin
      u2_valid <= update;
      // fresh pixels too: the sweep writes them with valid parity, so an upset
      // of the fresh bit of a written pixel is caught (design review F1)
      state_parity_error <= update && half_parity[pixel_index[0]];
      cal_parity_error <= update && gives_result && field_parity[cal_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      u2_index <= pixel_index[0];
      u2_fresh <= stored_fresh;
      u2_restart <= pixel_closing || pixel_resync || stored_fresh;
      u2_result <= gives_result;
      u2_reading <= pixel_reading;
      u2_sum <= stored_sum;
      u2_residue <= stored_residue;
      u2_delta <= delta;
    end
  end

  always_ff @(posedge clk) begin
    if (update && gives_result) begin
      u2_trim <= cal_field[TRIM_LSB +: 4];
      u2_dark_rate <= cal_field[DARK_LSB +: 11];
    end
  end

  // a wrap past 2^21 takes away 2 modulo 3, so the carry adds 1 to the residue
  assign {sum_carry, sum_next} = {1'b0, u2_sum} + {{(SUM_W-READING_W+1){1'b0}}, u2_delta};
  assign sum_mod3 = mod3(32'(u2_sum));
  assign delta_mod3 = mod3(32'(u2_delta));
  assign residue_next = mod3_add(mod3_add(u2_residue, delta_mod3), {1'b0, sum_carry});

  // trim lookup stage
  assign lookup_trim = u2_trim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
      lin_valid <= 1'b0;
      residue_error <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
      lin_valid <= u2_valid && u2_result;
      residue_error <= u2_valid && !u2_fresh && (sum_mod3 != u2_residue);
    end
  end

  always_ff @(posedge clk) begin
    if (u2_valid) begin
      u3_index <= u2_index;
      u3_pixel[RESIDUE_LSB +: 2] <= u2_restart ? 2'd0 : residue_next;
      u3_pixel[SUM_LSB +: SUM_W] <= u2_restart ? '0 : sum_next;
      u3_pixel[LAST_LSB +: READING_W] <= u2_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (u2_valid && u2_result) begin
      lin_sum <= sum_next;
      lin_a <= lookup_entry[31:0];
      lin_inv_a <= lookup_entry[63:32];
      lin_dark_rate <= u2_dark_rate;
      lin_temp_scale <= temp_scale;
    end
  end

  // parity generation and write-back word
  always_ff @(posedge clk) begin
    if (u3_valid && !u3_index) begin
      write_even <= {^u3_pixel, u3_pixel};
    end
    if (u3_valid && u3_index) begin
      write_odd <= {^u3_pixel, u3_pixel};
    end
  end

  // a written pixel is never fresh, and the spare bit stays 0
  assign write_data = {write_odd[29], 2'b00, write_odd[28:0], write_even[29], 2'b00, write_even[28:0]};

endmodule

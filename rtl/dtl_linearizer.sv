module dtl_linearizer
  import dtl_lin_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [20:0] in_sum,
  input  logic [31:0] in_a,
  // the 1/a format has 24 bits, bits 31:24 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] in_inv_a,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] in_dark_rate,
  input  logic [15:0] in_temp_scale,
  output logic        out_valid,
  output logic [15:0] out_result,
  output logic        out_clamp
);

  // stage numbers count register stages from the inputs
  localparam int SEED_STAGE = 4;
  localparam int STEP_STAGES = 11;
  localparam int STEP1_STAGE = SEED_STAGE + STEP_STAGES;
  localparam int STEP2_STAGE = STEP1_STAGE + STEP_STAGES;
  localparam int COUNT_STAGE = STEP2_STAGE + 2;
  localparam int OUT_STAGE = COUNT_STAGE + 1;
  localparam int LAST_Y_STAGE = STEP1_STAGE + 3;

  logic [OUT_STAGE:1] valid_q;

  logic [38:0] y_full;
  logic [18:0] dark_q [2:COUNT_STAGE];
  logic [23:0] inv_a_q [1:STEP2_STAGE];
  logic clamp_q [3:COUNT_STAGE];
  logic [22:0] y_q [3:LAST_Y_STAGE];

  logic seed_fine;
  logic [5:0] seed_index;
  logic [7:0] seed_frac;
  logic [23:0] seed_c0_q;
  logic [SEED_D_W-1:0] seed_d_q;
  logic [7:0] seed_frac_q;
  logic [23:0] x0_q;

  logic [23:0] x1;
  logic [23:0] x2;
  logic [23:0] count;
  logic signed [24:0] difference;
  logic signed [24:0] rounded;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[OUT_STAGE-1:1], in_valid};
    end
  end

  // y = S a, rounded to 2^-24
  dtl_lin_mul #(
    .A_W(32),
    .B_W(21),
    .PARTS(4),
    .SUM_W(53),
    .OUT_LSB(14),
    .OUT_W(39),
    .ROUND(53'(1) << 13)
  ) u_y_mul (
    .clk(clk),
    .load_partial(in_valid),
    .load_product(valid_q[1]),
    .a(in_a),
    .b(in_sum),
    .addend(1'b0),
    .product(y_full)
  );

  // dark count in units of 1/16
  dtl_lin_mul #(
    .A_W(16),
    .B_W(11),
    .SUM_W(27),
    .OUT_LSB(8),
    .OUT_W(19),
    .ROUND(27'(1) << 7)
  ) u_dark_mul (
    .clk(clk),
    .load_partial(in_valid),
    .load_product(valid_q[1]),
    .a(in_temp_scale),
    .b(in_dark_rate),
    .addend(1'b0),
    .product(dark_q[2])
  );

  // 1/a
  always_ff @(posedge clk) begin
    if (in_valid) begin
      inv_a_q[1] <= in_inv_a[23:0];
    end
  end

  for (genvar stage = 2; stage <= STEP2_STAGE; stage++) begin : g_inv_a
    always_ff @(posedge clk) begin
      if (valid_q[stage-1]) begin
        inv_a_q[stage] <= inv_a_q[stage-1];
      end
    end
  end

  for (genvar stage = 3; stage <= COUNT_STAGE; stage++) begin : g_dark
    always_ff @(posedge clk) begin
      if (valid_q[stage-1]) begin
        dark_q[stage] <= dark_q[stage-1];
      end
    end
  end

  // clamp and seed table
  assign seed_fine = y_full[22:18] == 5'b10111;
  assign seed_index = seed_fine ? 6'(6'd46 + 6'(y_full[17:13])) : y_full[22:17];
  assign seed_frac = seed_fine ? y_full[12:5] : y_full[16:9];

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      clamp_q[3] <= (|y_full[38:24]) || (y_full[23:0] >= Y_MAX);
      y_q[3] <= y_full[22:0];
      seed_c0_q <= SEED_C0[seed_index];
      seed_d_q <= SEED_D[seed_index];
      seed_frac_q <= seed_frac;
    end
  end

  for (genvar stage = 4; stage <= COUNT_STAGE; stage++) begin : g_clamp
    always_ff @(posedge clk) begin
      if (valid_q[stage-1]) begin
        clamp_q[stage] <= clamp_q[stage-1];
      end
    end
  end

  for (genvar stage = 4; stage <= LAST_Y_STAGE; stage++) begin : g_y
    always_ff @(posedge clk) begin
      if (valid_q[stage-1]) begin
        y_q[stage] <= y_q[stage-1];
      end
    end
  end

  // x0 = c0 + d f
  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      x0_q <= seed_c0_q + 24'(seed_d_q * seed_frac_q);
    end
  end

  // two newton steps
  dtl_lin_newton #(
    .STEP(0)
  ) u_step1 (
    .clk(clk),
    .stage_valid(valid_q[STEP1_STAGE-1:SEED_STAGE]),
    .in_x(x0_q),
    .late_y(y_q[SEED_STAGE+3]),
    .out_x(x1)
  );

  dtl_lin_newton #(
    .STEP(1)
  ) u_step2 (
    .clk(clk),
    .stage_valid(valid_q[STEP2_STAGE-1:STEP1_STAGE]),
    .in_x(x1),
    .late_y(y_q[LAST_Y_STAGE]),
    .out_x(x2)
  );

  // count = x / a in units of 1/16
  dtl_lin_mul #(
    .A_W(24),
    .B_W(24),
    .PARTS(4),
    .SUM_W(48),
    .OUT_LSB(24),
    .OUT_W(24),
    .ROUND(48'(1) << 23)
  ) u_count_mul (
    .clk(clk),
    .load_partial(valid_q[STEP2_STAGE]),
    .load_product(valid_q[STEP2_STAGE+1]),
    .a(x2),
    .b(inv_a_q[STEP2_STAGE]),
    .addend(1'b0),
    .product(count)
  );

  // dark subtraction, rounding and saturation
  assign difference = $signed({1'b0, count}) - $signed({6'd0, dark_q[COUNT_STAGE]});
  assign rounded = (difference + 25'sd8) >>> 4;

  always_ff @(posedge clk) begin
    if (valid_q[COUNT_STAGE]) begin
      out_clamp <= clamp_q[COUNT_STAGE];
      if (clamp_q[COUNT_STAGE] || (rounded > 25'sd65535)) begin
        out_result <= 16'hffff;
      end else if (rounded < 25'sd0) begin
        out_result <= 16'h0000;
      end else begin
        out_result <= 16'(rounded);
      end
    end
  end

  assign out_valid = valid_q[OUT_STAGE];

endmodule

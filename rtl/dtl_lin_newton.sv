module dtl_lin_newton
  import dtl_lin_tables_pkg::*;
#(
  parameter int STEP = 0
) (
  input  logic        clk,
  // bit s is the valid bit of register stage s, bit 0 that of in_x
  input  logic [10:0] stage_valid,
  input  logic [23:0] in_x,
  // y of the same pixel, three cycles after in_x
  input  logic [22:0] late_y,
  output logic [23:0] out_x
);

  localparam int EXP_INDEX_W = (STEP == 0) ? 6 : 8;
  localparam int EXP_FRAC_W = (STEP == 0) ? 12 : 16;
  localparam int REC_INDEX_W = (STEP == 0) ? 6 : 8;
  localparam int REC_FRAC_W = (STEP == 0) ? 12 : 15;
  localparam int EXP_DELTA_W = (STEP == 0) ? EXP0_DELTA_W : EXP1_DELTA_W;
  localparam int REC_DELTA_W = (STEP == 0) ? REC0_DELTA_W : REC1_DELTA_W;
  localparam int EXP_LOW_W = 24 - EXP_INDEX_W;
  localparam int REC_LOW_W = 23 - REC_INDEX_W;
  localparam int M_LSB = REC_LOW_W - REC_FRAC_W;

  logic [EXP_INDEX_W-1:0] exp_index;
  logic [23:0] exp_base;
  logic [EXP_DELTA_W-1:0] exp_delta;
  logic [23:0] exp_base_q;
  logic [EXP_DELTA_W-1:0] exp_delta_q;
  logic [EXP_FRAC_W-1:0] exp_frac_q;
  logic [23:0] e;

  logic [23:0] w_q [1:5];

  logic [23:0] u;
  logic [23:0] v;
  logic [2:0] shift;
  logic [22:M_LSB] m_q;
  logic [2:0] shift_q [6:7];

  logic [REC_INDEX_W-1:0] rec_index;
  logic [23:0] rec_base;
  logic [REC_DELTA_W-1:0] rec_delta;
  logic [23:0] rec_base_q;
  logic [REC_DELTA_W-1:0] rec_delta_q;
  logic [REC_FRAC_W-1:0] rec_frac_q;
  logic [23:0] r;

  logic [31:0] p_high;
  logic [38:0] p_shifted;
  logic [38:0] p_rounded;
  logic [23:0] ps_q [8:9];


  // e^x table
  assign exp_index = in_x[23:EXP_LOW_W];

  if (STEP == 0) begin : g_exp0
    assign exp_base = EXP0_BASE[exp_index];
    assign exp_delta = EXP0_DELTA[exp_index];
  end else begin : g_exp1
    assign exp_base = EXP1_BASE[exp_index];
    assign exp_delta = EXP1_DELTA[exp_index];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      exp_base_q <= exp_base;
      exp_delta_q <= exp_delta;
      exp_frac_q <= in_x[EXP_LOW_W-1 -: EXP_FRAC_W];
      w_q[1] <= ~in_x;
    end
  end

  // 1 - x, carried to the product with u
  for (genvar stage = 2; stage <= 5; stage++) begin : g_w
    always_ff @(posedge clk) begin
      if (stage_valid[stage-1]) begin
        w_q[stage] <= w_q[stage-1];
      end
    end
  end

  // e = base + delta * frac, rounded
  dtl_lin_mul #(
    .A_W(EXP_DELTA_W),
    .B_W(EXP_FRAC_W),
    .SUM_W(24 + EXP_FRAC_W),
    .OUT_LSB(EXP_FRAC_W),
    .OUT_W(24),
    .ADDEND(1'b1),
    .ADDEND_LSB(EXP_FRAC_W),
    .ADDEND_W(24),
    .ROUND((24 + EXP_FRAC_W)'(1) << (EXP_FRAC_W - 1))
  ) u_exp_mul (
    .clk(clk),
    .load_partial(stage_valid[1]),
    .load_product(stage_valid[2]),
    .a(exp_delta_q),
    .b(exp_frac_q),
    .addend(exp_base_q),
    .product(e)
  );

  // u = y e^x
  dtl_lin_mul #(
    .A_W(23),
    .B_W(24),
    .PARTS(4),
    .SUM_W(46),
    .OUT_LSB(22),
    .OUT_W(24),
    .ROUND(46'(1) << 21)
  ) u_u_mul (
    .clk(clk),
    .load_partial(stage_valid[3]),
    .load_product(stage_valid[4]),
    .a(late_y),
    .b(e),
    .addend(1'b0),
    .product(u)
  );

  // 1 - u, normalized to [0.5, 1)
  assign v = ~u;

  always_comb begin
    casez (v[23:17])
      7'b1??????: shift = 3'd0;
      7'b01?????: shift = 3'd1;
      7'b001????: shift = 3'd2;
      7'b0001???: shift = 3'd3;
      7'b00001??: shift = 3'd4;
      7'b000001?: shift = 3'd5;
      7'b0000001: shift = 3'd6;
      default: shift = 3'd7;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      m_q <= (23 - M_LSB)'((v << shift) >> M_LSB);
      shift_q[6] <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      shift_q[7] <= shift_q[6];
    end
  end

  // p = u (1 - x), whose low 16 bits cannot reach the rounding of ps
  dtl_lin_mul #(
    .A_W(24),
    .B_W(24),
    .PARTS(4),
    .SUM_W(48),
    .OUT_LSB(16),
    .OUT_W(32)
  ) u_p_mul (
    .clk(clk),
    .load_partial(stage_valid[5]),
    .load_product(stage_valid[6]),
    .a(u),
    .b(w_q[5]),
    .addend(1'b0),
    .product(p_high)
  );

  // 1/m table
  assign rec_index = m_q[22 -: REC_INDEX_W];

  if (STEP == 0) begin : g_rec0
    assign rec_base = REC0_BASE[rec_index];
    assign rec_delta = REC0_DELTA[rec_index];
  end else begin : g_rec1
    assign rec_base = REC1_BASE[rec_index];
    assign rec_delta = REC1_DELTA[rec_index];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      rec_base_q <= rec_base;
      rec_delta_q <= rec_delta;
      rec_frac_q <= m_q[REC_LOW_W-1 -: REC_FRAC_W];
    end
  end

  // r = base - delta * frac, with the rounding of the model folded into the low bits
  dtl_lin_mul #(
    .A_W(REC_DELTA_W),
    .B_W(REC_FRAC_W),
    .SUM_W(24 + REC_FRAC_W),
    .OUT_LSB(REC_FRAC_W),
    .OUT_W(24),
    .ADDEND(1'b1),
    .ADDEND_LSB(REC_FRAC_W),
    .ADDEND_W(24),
    .NEGATE(1'b1),
    .ROUND((24 + REC_FRAC_W)'((1 << (REC_FRAC_W - 1)) - 1))
  ) u_rec_mul (
    .clk(clk),
    .load_partial(stage_valid[7]),
    .load_product(stage_valid[8]),
    .a(rec_delta_q),
    .b(rec_frac_q),
    .addend(rec_base_q),
    .product(r)
  );

  // ps = p 2^shift, rounded to 24 bits
  assign p_shifted = {7'd0, p_high} << shift_q[7];
  assign p_rounded = p_shifted + 39'd128;

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      ps_q[8] <= 24'(p_rounded >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      ps_q[9] <= ps_q[8];
    end
  end

  // x' = ps / m
  dtl_lin_mul #(
    .A_W(24),
    .B_W(24),
    .PARTS(4),
    .SUM_W(46),
    .OUT_LSB(22),
    .OUT_W(24),
    .ROUND(46'(1) << 21)
  ) u_x_mul (
    .clk(clk),
    .load_partial(stage_valid[9]),
    .load_product(stage_valid[10]),
    .a(ps_q[9]),
    .b(r),
    .addend(1'b0),
    .product(out_x)
  );

endmodule

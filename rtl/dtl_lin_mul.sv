module dtl_lin_mul #(
  parameter int A_W = 24,
  parameter int B_W = 24,
  parameter int SUM_W = 48,
  parameter int OUT_LSB = 0,
  parameter int OUT_W = 48,
  parameter bit ADDEND = 1'b0,
  parameter bit NEGATE = 1'b0,
  parameter logic [SUM_W-1:0] ROUND = '0
) (
  input  logic             clk,
  input  logic             load_partial,
  input  logic             load_product,
  input  logic [A_W-1:0]   a,
  input  logic [B_W-1:0]   b,
  // read only when ADDEND is set
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SUM_W-1:0] addend,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [OUT_W-1:0] product
);

  localparam int LOW_W = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;

  logic [A_W+LOW_W-1:0] low_q;
  logic [A_W+HIGH_W-1:0] high_q;
  logic [SUM_W-1:0] addend_q;
  logic [SUM_W-1:0] partial_sum;
  logic [SUM_W-1:0] total;

  // two half-width products
  always_ff @(posedge clk) begin
    if (load_partial) begin
      low_q <= a * b[LOW_W-1:0];
      high_q <= a * b[B_W-1:LOW_W];
    end
  end

  if (ADDEND) begin : g_addend
    always_ff @(posedge clk) begin
      if (load_partial) begin
        addend_q <= addend;
      end
    end
  end else begin : g_no_addend
    assign addend_q = '0;
  end

  // sum of the halves and the addend, of which only the kept bits are stored
  assign partial_sum = SUM_W'(low_q) + SUM_W'({high_q, {LOW_W{1'b0}}});

  if (NEGATE) begin : g_negate
    assign total = addend_q + ROUND - partial_sum;
  end else begin : g_add
    assign total = addend_q + ROUND + partial_sum;
  end

  always_ff @(posedge clk) begin
    if (load_product) begin
      product <= OUT_W'(total >> OUT_LSB);
    end
  end

endmodule

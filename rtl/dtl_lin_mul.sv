module dtl_lin_mul #(
  parameter int A_W = 24,
  parameter int B_W = 24,
  parameter int PARTS = 2,
  parameter int SUM_W = 48,
  parameter int OUT_LSB = 0,
  parameter int OUT_W = 48,
  parameter bit ADDEND = 1'b0,
  parameter int ADDEND_LSB = 0,
  parameter int ADDEND_W = 1,
  parameter bit NEGATE = 1'b0,
  parameter logic [SUM_W-1:0] ROUND = '0
) (
  input  logic                clk,
  input  logic                load_partial,
  input  logic                load_product,
  input  logic [A_W-1:0]      a,
  input  logic [B_W-1:0]      b,
  // read only when ADDEND is set
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDEND_W-1:0] addend,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [OUT_W-1:0]    product
);

  localparam int PART_W = (B_W + PARTS - 1) / PARTS;

  logic [SUM_W-1:0] running [PARTS+1];
  logic [SUM_W-1:0] base;
  logic [SUM_W-1:0] total;

  // products of a with slices of b, summed in the next stage
  assign running[0] = '0;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LSB = part * PART_W;
    localparam int WIDTH = (part == PARTS - 1) ? B_W - LSB : PART_W;

    logic [A_W+WIDTH-1:0] part_q;

    always_ff @(posedge clk) begin
      if (load_partial) begin
        part_q <= a * b[LSB +: WIDTH];
      end
    end

    assign running[part+1] = running[part] + (SUM_W'(part_q) << LSB);
  end

  if (ADDEND) begin : g_addend
    logic [ADDEND_W-1:0] addend_q;

    always_ff @(posedge clk) begin
      if (load_partial) begin
        addend_q <= addend;
      end
    end

    assign base = ROUND + (SUM_W'(addend_q) << ADDEND_LSB);
  end else begin : g_no_addend
    assign base = ROUND;
  end

  if (NEGATE) begin : g_negate
    assign total = base - running[PARTS];
  end else begin : g_add
    assign total = base + running[PARTS];
  end

  // only the kept bits are stored
  always_ff @(posedge clk) begin
    if (load_product) begin
      product <= OUT_W'(total >> OUT_LSB);
    end
  end

endmodule

module dtl_root_gate
  import dtl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic wake,
  input  logic beat_valid,
  input  logic sweep_active,
  input  logic cfg_work,
  output logic gclk
);

  // the last gated edge a beat needs clears res_valid, PART_LATENCY + 1 cycles after beat_valid
  localparam int DRAIN_CYCLES = PART_LATENCY - 1;
  localparam int DRAIN_W = 6;

  logic               enable_q;
  logic [DRAIN_W-1:0] drain_q;
  logic               draining;

  assign draining = drain_q != '0;

  // enable on the free-running clock
  always_ff @(posedge core_clk) begin
    enable_q <= !core_rst_n || wake || beat_valid || sweep_active || cfg_work || draining;
  end

  dtl_clock_gate u_clock_gate (
    .clk       (core_clk),
    .en        (enable_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // drain counter
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      drain_q <= '0;
    end else if (beat_valid) begin
      drain_q <= DRAIN_W'(DRAIN_CYCLES);
    end else if (draining) begin
      drain_q <= drain_q - 1'b1;
    end
  end

endmodule

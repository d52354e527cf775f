module dtl_reset_ctrl
  import dtl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  test_mode,
  output logic                  core_sync_n,
  output logic                  core_reset_north,
  output logic                  core_reset_south,
  output logic                  sweep_busy,
  output logic [PARTITIONS-1:0] part_rst_n,
  output logic                  write_rst_n
);

  // the partitions clear their banks for 256 cycles after their reset. The
  // margin covers their reset pipeline stages and their own input registers.
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_MARGIN = 32;
  localparam int SWEEP_WAIT = SWEEP_CYCLES + SWEEP_MARGIN;
  localparam int SWEEP_W = $clog2(SWEEP_WAIT + 1);

  logic               write_rst_in_n;
  logic               core_reset_q;
  logic               core_reset_north_q;
  logic               core_reset_south_q;
  logic               part_north_n_q;
  logic               part_south_n_q;
  logic [SWEEP_W-1:0] sweep_count_q;
  logic               sweep_busy_q;

  // synchronizers
  dtl_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // either reset empties the write side
  assign write_rst_in_n = rd_rst_n & core_rst_n;

  dtl_reset_sync u_write_sync (
    .clk        (rd_clk),
    .rst_n      (write_rst_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (write_rst_n)
  );

  // top logic reset
  // Two more copies of the same register serve the strips, one by the command logic in the
  // north and one by the pointers in the south, because one register could not reach both
  // strips and both ends of the south strip within a core cycle.
  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_sync_n;
    core_reset_north_q <= !core_sync_n;
    core_reset_south_q <= !core_sync_n;
  end

  assign core_reset_north = core_reset_north_q;
  assign core_reset_south = core_reset_south_q;

  // partition reset pipeline, one stage at the synchronizer, one in the
  // middle of the south strip and one under each partition's reset pin
  always_ff @(posedge core_clk) begin
    part_north_n_q <= core_sync_n;
    part_south_n_q <= part_north_n_q;
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part_reset
    always_ff @(posedge core_clk) begin
      part_rst_n[part] <= part_south_n_q;
    end
  end

  // wait for the clear sweep
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      sweep_count_q <= SWEEP_W'(SWEEP_WAIT);
    end else if (sweep_count_q != '0) begin
      sweep_count_q <= sweep_count_q - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    sweep_busy_q <= core_reset_q | (sweep_count_q != '0);
  end

  assign sweep_busy = sweep_busy_q;

endmodule

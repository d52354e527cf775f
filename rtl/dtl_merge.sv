module dtl_merge
  import dtl_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 merge_clk,
  input  logic                                 core_sync_n,
  input  logic [PARTITIONS-1:0]                res_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PARTITIONS-1:0]                res_sof,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [PARTITIONS*LANES*RESULT_W-1:0] res_data,
  output logic                                 out_valid,
  output logic                                 out_sof,
  output logic [OUT_W-1:0]                     out_data
);

  localparam int PART_W = LANES * RESULT_W;

  // The partitions run in lockstep, so the one beside the out_valid pin
  // gives the stream's valid and sof for all six.
  localparam int STREAM_PART = PARTITIONS / 2 - 1;

  logic             capture_valid_q;
  logic             capture_sof_q;
  logic [OUT_W-1:0] capture_data_q;

  // Results take two registers, like the partition flags on their way to
  // the safety collector, so that a clamp flag leaves with its result beat.
  always_ff @(posedge core_clk) begin
    capture_valid_q <= res_valid[STREAM_PART];
    capture_sof_q <= res_valid[STREAM_PART] & res_sof[STREAM_PART];
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    always_ff @(posedge merge_clk) begin
      if (res_valid[part]) begin
        capture_data_q[part*PART_W +: PART_W] <= res_data[part*PART_W +: PART_W];
      end
    end
  end

  // output registers, cleared from the reset synchronizer
  always_ff @(posedge core_clk) begin
    out_valid <= core_sync_n & capture_valid_q;
    out_sof <= core_sync_n & capture_sof_q;
  end

  always_ff @(posedge merge_clk) begin
    out_data <= capture_data_q;
  end

endmodule

module dtl_merge
  import dtl_pkg::*;
(
  input  logic                            merge_clk,
  input  logic                            core_reset,
  input  logic                            core_sync_n,
  input  logic [PARTITIONS-1:0]           res_valid,
  input  logic                            res_sof,
  input  logic [PARTITIONS*LANES*RESULT_W-1:0] res_data,
  output logic                            out_valid,
  output logic                            out_sof,
  output logic [OUT_W-1:0]                out_data
);

  localparam int PART_W = LANES * RESULT_W;

  logic              capture_valid_q;
  logic              capture_sof_q;
  logic [OUT_W-1:0]  capture_data_q;
  logic              out_valid_q;
  logic              out_sof_q;

  // capture beside each partition's north edge. The partitions run in
  // lockstep, so partition 0 gives the stream's valid and sof.
  always_ff @(posedge merge_clk) begin
    if (core_reset) begin
      capture_valid_q <= 1'b0;
      capture_sof_q <= 1'b0;
    end else begin
      capture_valid_q <= res_valid[0];
      capture_sof_q <= res_valid[0] & res_sof;
    end
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    always_ff @(posedge merge_clk) begin
      if (res_valid[part]) begin
        capture_data_q[part*PART_W +: PART_W] <= res_data[part*PART_W +: PART_W];
      end
    end
  end

  // output register beside the pins
  always_ff @(posedge merge_clk) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
      out_sof_q <= 1'b0;
    end else begin
      out_valid_q <= capture_valid_q;
      out_sof_q <= capture_sof_q;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (capture_valid_q) begin
      out_data <= capture_data_q;
    end
  end

  // quiet from the assertion of the core reset
  assign out_valid = out_valid_q & core_sync_n;
  assign out_sof = out_sof_q & core_sync_n;

endmodule

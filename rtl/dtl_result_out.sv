module dtl_result_out
  import dtl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pixel_valid,
  input  logic                      pixel_first,
  input  logic                      pixel_closing,
  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES*RESULT_W-1:0] lane_result,
  output logic                      res_valid,
  output logic                      res_sof,
  output logic [LANES*RESULT_W-1:0] res_data
);

  // first lane stage to linearizer output
  localparam int DELAY = LIN_LATENCY + 2;

  logic slot_valid [DELAY];
  logic slot_first [DELAY];
  logic aligned_valid;

  // result slots of closing reads, empty and fresh pixels included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        slot_valid[stage] <= 1'b0;
        slot_first[stage] <= 1'b0;
      end
    end else begin
      slot_valid[0] <= pixel_valid && pixel_closing;
      slot_first[0] <= pixel_valid && pixel_closing && pixel_first;
      for (int stage = 1; stage < DELAY; stage++) begin
        slot_valid[stage] <= slot_valid[stage-1];
        slot_first[stage] <= slot_first[stage-1];
      end
    end
  end

  assign aligned_valid = slot_valid[DELAY-1];

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_sof <= 1'b0;
    end else begin
      res_valid <= aligned_valid;
      res_sof <= slot_first[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        res_data[RESULT_W*lane +: RESULT_W] <= lane_valid[lane] ? lane_result[RESULT_W*lane +: RESULT_W] : '0;
      end
    end
  end

endmodule

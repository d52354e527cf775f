module dtl_cfg_port
  import dtl_pkg::*;
(
  input  logic                  cmd_clk,
  input  logic                  core_reset,
  input  logic                  start,
  input  logic [CFG_ADDR_W-1:0] issue_addr,
  input  logic [CFG_DATA_W-1:0] issue_data,
  output logic                  done,
  output logic                  cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data,
  input  logic                  cfg_ack
);

  // cfg_valid falls in the cycle after cfg_ack, because the partition takes
  // a new write from a valid that is still high after that
  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
    end else if (start) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ack) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (start) begin
      cfg_addr <= issue_addr;
      cfg_data <= issue_data;
    end
  end

  // acknowledge back to the pipeline
  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      done <= 1'b0;
    end else begin
      done <= cfg_ack;
    end
  end

endmodule

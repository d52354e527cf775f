module dtl_cfg_pipe
  import dtl_pkg::*;
(
  input  logic                  cmd_clk,
  input  logic                  core_reset,
  input  logic                  op_valid,
  input  logic                  op_offered,
  input  logic [PARTITIONS-1:0] op_targets,
  input  logic [CFG_ADDR_W-1:0] op_addr,
  input  logic [CFG_DATA_W-1:0] op_data,
  output logic                  op_ready,
  output logic [PARTITIONS-1:0] cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data,
  input  logic [PARTITIONS-1:0] cfg_ack,
  output logic                  busy
);

  logic                  pending_valid_q;
  logic [PARTITIONS-1:0] pending_targets_q;
  logic [CFG_ADDR_W-1:0] pending_addr_q;
  logic [CFG_DATA_W-1:0] pending_data_q;
  logic                  issue_idle;
  logic                  issue;

  assign issue_idle = cfg_valid == '0;
  assign issue = pending_valid_q & issue_idle;
  assign op_ready = !pending_valid_q | issue_idle;
  assign busy = pending_valid_q | !issue_idle;

  // pending operation. The fields load on any offered word while the slot is
  // free, and the valid bit tells whether they form an operation.
  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      pending_valid_q <= 1'b0;
    end else if (op_ready) begin
      pending_valid_q <= op_valid;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (op_ready & op_offered) begin
      pending_targets_q <= op_targets;
      pending_addr_q <= op_addr;
      pending_data_q <= op_data;
    end
  end

  // issued operation, held until every target acknowledges. A commit is
  // acknowledged only when the partitions load their active copies, so every
  // later operation waits for that load.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    always_ff @(posedge cmd_clk) begin
      if (core_reset) begin
        cfg_valid[part] <= 1'b0;
      end else if (issue) begin
        cfg_valid[part] <= pending_targets_q[part];
      end else if (cfg_ack[part]) begin
        cfg_valid[part] <= 1'b0;
      end
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (issue) begin
      cfg_addr <= pending_addr_q;
      cfg_data <= pending_data_q;
    end
  end

endmodule

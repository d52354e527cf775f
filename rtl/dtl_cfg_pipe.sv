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
  output logic [PARTITIONS-1:0] issue_start,
  output logic [CFG_ADDR_W-1:0] issue_addr,
  output logic [CFG_DATA_W-1:0] issue_data,
  input  logic [PARTITIONS-1:0] issue_done,
  output logic                  busy
);

  logic                  pending_valid_q;
  logic [PARTITIONS-1:0] pending_targets_q;
  logic [CFG_ADDR_W-1:0] pending_addr_q;
  logic [CFG_DATA_W-1:0] pending_data_q;
  logic [PARTITIONS-1:0] open_q;
  logic                  idle_q;
  logic [PARTITIONS-1:0] done_q;
  logic                  issue;

  assign issue = pending_valid_q & idle_q;
  assign op_ready = !pending_valid_q | idle_q;
  assign busy = pending_valid_q | !idle_q;

  // pending operation. The fields load on any offered word while the slot is
  // free, and the valid bit tells whether they form one.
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

  // issued operation. A start pulse per target goes to the port register
  // above its partition, and the operation stays open until every target's
  // acknowledge has come back through that register. A commit is
  // acknowledged only when the partitions load their active copies, so every
  // later operation waits for that load.
  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      issue_start <= '0;
    end else begin
      issue_start <= issue ? pending_targets_q : '0;
    end
  end

  // The acknowledges are registered here first, because they come from port registers up to
  // half the die away and would otherwise reach idle_q through the open bits' logic.
  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      done_q <= '0;
    end else begin
      done_q <= issue_done;
    end
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    always_ff @(posedge cmd_clk) begin
      if (core_reset) begin
        open_q[part] <= 1'b0;
      end else if (issue) begin
        open_q[part] <= pending_targets_q[part];
      end else if (done_q[part]) begin
        open_q[part] <= 1'b0;
      end
    end
  end

  // no operation open, kept as a register because op_ready heads the
  // decoder's longest path
  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= !issue & ((open_q & ~done_q) == '0);
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (issue) begin
      issue_addr <= pending_addr_q;
      issue_data <= pending_data_q;
    end
  end

endmodule

module dtl_safety
  import dtl_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              core_sync_n,
  input  logic [PARTITIONS*PART_FLAG_W-1:0] part_flag,
  input  logic                              flag_overrun,
  input  logic                              flag_channel,
  input  logic                              flag_framing,
  input  logic                              flag_command,
  output logic [FLAG_W-1:0]                 safety_flag
);

  logic [PARTITIONS*PART_FLAG_W-1:0] part_flag_q;
  logic [3:0]                        top_flag_q;
  logic [PART_FLAG_W-1:0]            part_any;

  // capture stage, beside the partitions for their flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      part_flag_q <= '0;
      top_flag_q <= '0;
    end else begin
      part_flag_q <= part_flag;
      top_flag_q <= {flag_command, flag_framing, flag_channel, flag_overrun};
    end
  end

  // or over the partitions
  always_comb begin
    part_any = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      part_any = part_any | part_flag_q[part*PART_FLAG_W +: PART_FLAG_W];
    end
  end

  // output register at the pins, cleared from the reset synchronizer
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      safety_flag <= '0;
    end else begin
      safety_flag[FLAG_STATE_PARITY] <= part_any[0];
      safety_flag[FLAG_CAL_PARITY] <= part_any[1];
      safety_flag[FLAG_RESIDUE] <= part_any[2];
      safety_flag[FLAG_OVERRUN] <= top_flag_q[0];
      safety_flag[FLAG_CHANNEL] <= top_flag_q[1];
      safety_flag[FLAG_FRAMING] <= top_flag_q[2];
      safety_flag[FLAG_COMMAND] <= top_flag_q[3];
      safety_flag[FLAG_CLAMP] <= part_any[3];
    end
  end

endmodule

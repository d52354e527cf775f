module dtl_part_flags
  import dtl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       state_parity_error,
  input  logic [LANES-1:0]       cal_parity_error,
  input  logic [LANES-1:0]       residue_error,
  input  logic [LANES-1:0]       clamp,
  output logic [PART_FLAG_W-1:0] part_flag
);

  localparam int STATE_PARITY = 0;
  localparam int CAL_PARITY = 1;
  localparam int RESIDUE = 2;
  localparam int CLAMP = 3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_flag <= '0;
    end else begin
      part_flag[STATE_PARITY] <= |state_parity_error;
      part_flag[CAL_PARITY] <= |cal_parity_error;
      part_flag[RESIDUE] <= |residue_error;
      part_flag[CLAMP] <= |clamp;
    end
  end

endmodule

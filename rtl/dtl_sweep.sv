module dtl_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [7:0] addr
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      addr <= '0;
    end else if (active) begin
      addr <= addr + 8'd1;
      if (addr == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  string instance_name;

  initial instance_name = $sformatf("%m");

  // a write replaces the word, and read data is the word before the write.
  // With ce_in low the output holds its last value.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in ^ dtl_sram_fault_pkg::flip(dtl_sram_fault_pkg::FAULT_STORE, instance_name, addr_in, wd_in);
        rd_out <= mem[addr_in];
      end
      else begin
        rd_out <= mem[addr_in] ^ dtl_sram_fault_pkg::flip(dtl_sram_fault_pkg::FAULT_READ, instance_name, addr_in, mem[addr_in]);
      end
    end
  end

endmodule

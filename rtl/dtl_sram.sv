module dtl_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic        macro_clk;
  logic [63:0] macro_rdata;

  // request registers next to the macro
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      wdata_q <= wdata;
    end
  end

  // the macro's view charges power on every clock edge, so it is clocked only with its chip enable
  dtl_clock_gate u_clock_gate (
    .clk       (clk),
    .en        (ce_q),
    .test_mode (test_mode),
    .gclk      (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // capture stage
  always_ff @(posedge clk) begin
    read_q <= ce_q && !we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule

module dtl_cal_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,
  input  logic        read_valid,
  input  logic [8:0]  read_beat,
  input  logic        write_request,
  input  logic [8:0]  write_beat,
  input  logic [63:0] write_data,
  output logic        write_grant,
  output logic [63:0] read_data
);

  localparam int BANKS = 2;

  // request to macro capture
  localparam int READ_CYCLES = 3;

  logic       read_pipe_valid [READ_CYCLES-1];
  logic       read_pipe_bank [READ_CYCLES-1];
  logic       read_bank_q;

  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        bank_we;
  logic [BANKS-1:0] bank_ce;
  logic [63:0] bank_rdata [BANKS];

  // a read owns its cycle, a configuration write takes any other
  assign write_grant = write_request && !read_valid && !sweep_active;

  assign bank_we = sweep_active || write_grant;

  always_comb begin
    if (sweep_active) begin
      bank_addr = sweep_addr;
    end else if (write_grant) begin
      bank_addr = write_beat[7:0];
    end else begin
      bank_addr = read_beat[7:0];
    end
  end

  // all fields zero with even parity
  assign bank_wdata = sweep_active ? '0 : write_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = sweep_active || (read_valid && (read_beat[8] == 1'(bank))) || (write_grant && (write_beat[8] == 1'(bank)));
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dtl_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we),
      .addr      (bank_addr),
      .wdata     (bank_wdata),
      .rdata     (bank_rdata[bank])
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_CYCLES - 1; stage++) begin
        read_pipe_valid[stage] <= 1'b0;
      end
    end else begin
      read_pipe_valid[0] <= read_valid;
      for (int stage = 1; stage < READ_CYCLES - 1; stage++) begin
        read_pipe_valid[stage] <= read_pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_pipe_bank[0] <= read_beat[8];
    end
    for (int stage = 1; stage < READ_CYCLES - 1; stage++) begin
      if (read_pipe_valid[stage-1]) begin
        read_pipe_bank[stage] <= read_pipe_bank[stage-1];
      end
    end
    if (read_pipe_valid[READ_CYCLES-2]) begin
      read_bank_q <= read_pipe_bank[READ_CYCLES-2];
    end
  end

  assign read_data = bank_rdata[read_bank_q];

endmodule

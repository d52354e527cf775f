module dtl_state_banks
  import dtl_pkg::*;
#(
  parameter logic [63:0] SWEEP_WORD = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,
  input  logic        read_valid,
  input  logic [STATE_WORD_W-1:0] read_word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  localparam int BANK_W = STATE_WORD_W - 8;
  localparam int BANKS = 2 ** BANK_W;

  // a word is written back 7 cycles after its read, on the opposite cycle parity to every read
  localparam int WRITE_OFFSET = 7;

  // request to macro capture
  localparam int READ_CYCLES = 3;

  logic       write_pipe_valid [WRITE_OFFSET];
  logic [STATE_WORD_W-1:0] write_pipe_word [WRITE_OFFSET];
  logic       write_valid;
  logic [STATE_WORD_W-1:0] write_word;

  logic       read_pipe_valid [READ_CYCLES-1];
  logic [BANK_W-1:0] read_pipe_bank [READ_CYCLES-1];
  logic [BANK_W-1:0] read_bank_q;

  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        bank_we;
  logic [BANKS-1:0] bank_ce;
  logic [63:0] bank_rdata [BANKS];

  // write-back schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WRITE_OFFSET; stage++) begin
        write_pipe_valid[stage] <= 1'b0;
      end
    end else begin
      write_pipe_valid[0] <= read_valid;
      for (int stage = 1; stage < WRITE_OFFSET; stage++) begin
        write_pipe_valid[stage] <= write_pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_pipe_word[0] <= read_word;
    end
    for (int stage = 1; stage < WRITE_OFFSET; stage++) begin
      if (write_pipe_valid[stage-1]) begin
        write_pipe_word[stage] <= write_pipe_word[stage-1];
      end
    end
  end

  assign write_valid = write_pipe_valid[WRITE_OFFSET-1];
  assign write_word = write_pipe_word[WRITE_OFFSET-1];

  // bank requests
  assign bank_we = sweep_active || write_valid;

  always_comb begin
    if (sweep_active) begin
      bank_addr = sweep_addr;
    end else if (write_valid) begin
      bank_addr = write_word[7:0];
    end else begin
      bank_addr = read_word[7:0];
    end
  end

  assign bank_wdata = sweep_active ? SWEEP_WORD : write_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = sweep_active || (read_valid && (read_word[STATE_WORD_W-1:8] == BANK_W'(bank))) || (write_valid && (write_word[STATE_WORD_W-1:8] == BANK_W'(bank)));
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

  // read data select, switched when the next read is captured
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
      read_pipe_bank[0] <= read_word[STATE_WORD_W-1:8];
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

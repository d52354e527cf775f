module dtl_cal_banks
  import dtl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,
  input  logic        read_valid,
  input  logic [8:0]  read_beat,
  input  logic        write_request,
  input  logic [9:0]  write_word,
  input  logic [63:0] write_data,
  output logic        write_grant,
  output logic [64*CAL_BEAT_WORDS-1:0] read_data
);

  // with one lane both words of a beat are read at once, from banks of their own
  localparam int BANK_W = CAL_BEAT_WORDS;
  localparam int BANKS = 2 * CAL_BEAT_WORDS;

  // request to macro capture
  localparam int READ_CYCLES = 3;

  logic       read_pipe_valid [READ_CYCLES-1];
  logic       read_pipe_bank [READ_CYCLES-1];
  logic       read_bank_q;

  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        bank_we;
  logic [BANKS-1:0] bank_ce;
  logic [BANK_W-1:0] write_bank;
  logic [63:0] bank_rdata [BANKS];

  // a read owns its cycle, a configuration write takes any other
  assign write_grant = write_request && !read_valid && !sweep_active;

  assign bank_we = sweep_active || write_grant;

  always_comb begin
    if (sweep_active) begin
      bank_addr = sweep_addr;
    end else if (write_grant) begin
      bank_addr = write_word[8:1];
    end else begin
      bank_addr = read_beat[7:0];
    end
  end

  // all fields zero with even parity
  assign bank_wdata = sweep_active ? '0 : write_data;

  if (CAL_BEAT_WORDS == 2) begin : g_word_bank
    assign write_bank = {write_word[9], write_word[0]};
  end else begin : g_beat_bank
    assign write_bank = write_word[9];
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = sweep_active || (read_valid && (read_beat[8] == 1'(bank / CAL_BEAT_WORDS))) || (write_grant && (write_bank == BANK_W'(bank)));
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

  for (genvar word = 0; word < CAL_BEAT_WORDS; word++) begin : g_read_word
    assign read_data[64*word +: 64] = bank_rdata[CAL_BEAT_WORDS*read_bank_q + word];
  end

endmodule

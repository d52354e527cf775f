`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Both clocks shift at the same rate and phase, and the resets stay
  // released, since the scan flops have none.
`ifdef LEVEL_TOP
  katherine_dtl dut (
    .rd_clk      (clk),
    .rd_rst_n    (1'b1),
    .rd_valid    ('0),
    .rd_sof      ('0),
    .rd_data     ('0),
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .cmd_valid   (1'b0),
    .cmd_data    ('0),
    .cmd_ready   (),
    .out_valid   (),
    .out_sof     (),
    .out_data    (),
    .safety_flag (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dtl_partition dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .wake        (1'b0),
    .beat_valid  (1'b0),
    .beat_sof    (1'b0),
    .beat_resync (1'b0),
    .beat_empty  (1'b0),
    .beat_data   ('0),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .cfg_ack     (),
    .res_valid   (),
    .res_sof     (),
    .res_data    (),
    .part_flag   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // chain table
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;
  int cycles;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int seen;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL scan_shift: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL scan_shift: cannot read %s", path);
    seen = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "FAIL scan_shift: chain %0d outside the %0d scan ports", chain, CHAINS);
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS)
      $fatal(1, "FAIL scan_shift: %0d chains in %s, %0d scan ports", seen, path, CHAINS);
    longest = 0;
    foreach (length[k])
      longest = (length[k] > longest) ? length[k] : longest;
  endtask

  // Each chain gets its own stream, so that two chains swapped at equal
  // lengths still fail. It runs 0011 with a phase of its own, then a single
  // one at its own place, then a 16-bit LFSR sequence, and is long enough
  // that every chain shows all of the first two parts at its output.
  bit stream [CHAINS][];

  task automatic make_streams();
    logic [15:0] lfsr;
    cycles = 2 * longest + 64;
    for (int k = 0; k < CHAINS; k++) begin
      stream[k] = new[cycles];
      lfsr = 16'(k + 1);
      for (int t = 0; t < cycles; t++) begin
        if (t < longest) begin
          stream[k][t] = ((t + k) >> 1) & 1;
        end
        else if (t < longest + 256) begin
          stream[k][t] = (t == longest + 17 * k + 5);
        end
        else begin
          stream[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // flop map
  // The generated include reads the QN pin of every chain flop into
  // captured[k][i], in chain order.
  logic captured [CHAINS][];
  bit flop_parity [CHAINS][];

  task automatic read_flops();
`include "scan_flops.svh"
  endtask

  // shift
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic first_got [CHAINS];
  int map_errors;
  int map_first_chain;
  int map_first_position;

  initial begin
    int failed;
    read_chains();
    make_streams();
    foreach (mismatches[k]) begin
      mismatches[k] = 0;
      first_bad[k] = -1;
    end

    // Each cycle samples scan_out at the falling edge, when it shows the
    // state after the last rising edge, and then sets scan_in for the next.
    for (int t = 0; t < cycles; t++) begin
      if (t > 0)
        @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] && scan_out[k] !== (stream[k][t - length[k]] ^ parity[k])) begin
          if (mismatches[k] == 0) begin
            first_bad[k] = t;
            first_got[k] = scan_out[k];
          end
          mismatches[k]++;
        end
        scan_in[k] = stream[k][t];
      end
    end

    // Every flop i of chain k now holds the bit that entered i + 1 cycles
    // ago, inverted as often as the path from scan_in to its SI pin.
    read_flops();
    map_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < length[k]; i++) begin
        if (captured[k][i] !== !(stream[k][cycles - 2 - i] ^ flop_parity[k][i])) begin
          if (map_errors == 0) begin
            map_first_chain = k;
            map_first_position = i;
          end
          map_errors++;
        end
      end
    end

    // results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0) begin
        $display("FAIL scan_shift chain %0d: %0d of %0d bits wrong at scan_out, first at cycle %0d (got %b, length %0d)",
                 k, mismatches[k], cycles - length[k], first_bad[k], first_got[k], length[k]);
        failed++;
      end
      else begin
        $display("chain %0d: %0d flops, polarity %0d, %0d bits flushed", k, length[k], parity[k], cycles - length[k]);
      end
    end
    if (map_errors != 0) begin
      $display("FAIL scan_shift flop map: %0d flops hold the wrong bit, first chain %0d position %0d",
               map_errors, map_first_chain, map_first_position);
      failed++;
    end
    if (failed == 0)
      $display("PASS scan_shift: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

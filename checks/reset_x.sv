`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.714;
  localparam real RD_PERIOD_NS = 3.030;
  localparam real RD_PHASE_NS = 0.52;
  localparam real ASSERT_NS = 0.1;

  // minimum reset lengths, in edges of each clock
  localparam int CORE_RESET_CORE_EDGES = 32;
  localparam int CORE_RESET_RD_EDGES = 8;
  localparam int RD_RESET_CORE_EDGES = 32;
  localparam int RD_RESET_RD_EDGES = 12;

  // core edges after the release up to the end of the sweep wait
  localparam int SWEEP_WAIT_EDGES = 293;
  localparam int RUN_AFTER_RELEASE = 330;

  logic core_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic rd_rst_n = 1'bx;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RD_PHASE_NS);
    forever #(RD_PERIOD_NS / 2.0) rd_clk = ~rd_clk;
  end

  // Valid inputs and the test ports are idle from the start. Data inputs
  // stay unknown throughout, since no transfer may take them.
`ifdef LEVEL_TOP
  localparam int CONTROL_W = 11;
  localparam int FRAMING = 5;
  localparam int ACT_EDGE = 1;

  wire cmd_ready;
  wire out_valid;
  wire out_sof;
  wire [7:0] safety_flag;
  wire [191:0] out_data;
  wire [7:0] scan_out;
  wire [CONTROL_W-1:0] control = {cmd_ready, out_valid, out_sof, safety_flag};
  string control_name [CONTROL_W] = '{"cmd_ready", "out_valid", "out_sof", "safety_flag[7]", "safety_flag[6]",
                                      "safety_flag[5]", "safety_flag[4]", "safety_flag[3]", "safety_flag[2]",
                                      "safety_flag[1]", "safety_flag[0]"};

  katherine_dtl dut (
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_valid    (6'd0),
    .rd_sof      (6'd0),
    .rd_data     ({288{1'bx}}),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (1'b0),
    .cmd_data    ({32{1'bx}}),
    .cmd_ready   (cmd_ready),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data),
    .safety_flag (safety_flag),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({8{1'bx}}),
    .scan_out    (scan_out)
  );
`else
  localparam int CONTROL_W = 7;
  localparam int FRAMING = -1;
  localparam int ACT_EDGE = CORE_RESET_CORE_EDGES;

  wire cfg_ack;
  wire res_valid;
  wire res_sof;
  wire [3:0] part_flag;
  wire [31:0] res_data;
  wire [7:0] scan_out;
  wire [CONTROL_W-1:0] control = {cfg_ack, res_valid, res_sof, part_flag};
  string control_name [CONTROL_W] = '{"cfg_ack", "res_valid", "res_sof", "part_flag[3]", "part_flag[2]",
                                      "part_flag[1]", "part_flag[0]"};

  dtl_partition dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .wake        (1'b0),
    .beat_valid  (1'b0),
    .beat_sof    (1'b0),
    .beat_resync (1'b0),
    .beat_empty  (1'b0),
    .beat_data   ({48{1'bx}}),
    .cfg_valid   (1'b0),
    .cfg_addr    ({12{1'bx}}),
    .cfg_data    ({64{1'bx}}),
    .cfg_ack     (cfg_ack),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_data    (res_data),
    .part_flag   (part_flag),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({8{1'bx}}),
    .scan_out    (scan_out)
  );
`endif

  // edge counts
  int core_edges = 0;
  int rd_edges = 0;
  int release_edge = -1;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge rd_clk)
    rd_edges++;

  // Both resets are asserted together, between edges, from the unknown
  // start, and each is released between edges once it has its minimum
  // length in both clocks. The partition has only the core reset.
  initial begin
    #(ASSERT_NS);
    core_rst_n = 1'b0;
`ifdef LEVEL_TOP
    rd_rst_n = 1'b0;
    fork
      begin
        wait (core_edges >= CORE_RESET_CORE_EDGES && rd_edges >= CORE_RESET_RD_EDGES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_edge = core_edges;
      end
      begin
        wait (core_edges >= RD_RESET_CORE_EDGES && rd_edges >= RD_RESET_RD_EDGES);
        @(negedge rd_clk);
        rd_rst_n = 1'b1;
      end
    join
`else
    wait (core_edges >= CORE_RESET_CORE_EDGES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = core_edges;
`endif
  end

  // Outputs are sampled at the falling edge, where they show the state after
  // the last rising edge, which is what a receiver takes at the next one.
  int failures = 0;
  int first_known = -1;
  int ready_rise = -1;
  int framing_pulses = 0;

  function automatic void fail(string message);
    if (failures < 20)
      $display("FAIL reset_x %s", message);
    failures++;
  endfunction

  task automatic check_sample(int edge_count);
    int after;
    after = (release_edge >= 0) ? edge_count - release_edge : -1;
    if (first_known < 0 && !$isunknown(control) && control == '0)
      first_known = edge_count;
    if (edge_count < ACT_EDGE)
      return;
    for (int bit_index = 0; bit_index < CONTROL_W; bit_index++) begin
      int port;
      port = CONTROL_W - 1 - bit_index;
      if ($isunknown(control[bit_index])) begin
        fail($sformatf("%s is %b at core edge %0d%s", control_name[port], control[bit_index], edge_count + 1,
                       (after < 0) ? " in reset" : $sformatf(", %0d after the release", after)));
      end
    end
    if ($isunknown(control))
      return;
`ifdef LEVEL_TOP
    // in reset and in the sweep wait, every control output is 0, except the
    // framing flag that the resynchronization after a reset raises
    if (after < SWEEP_WAIT_EDGES) begin
      if (cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready is 1 at core edge %0d, %0d after the release", edge_count + 1, after));
    end
    else if (cmd_ready === 1'b1 && ready_rise < 0) begin
      ready_rise = after;
    end
    else if (cmd_ready === 1'b0 && ready_rise >= 0) begin
      fail($sformatf("cmd_ready falls at core edge %0d with no command", edge_count + 1));
    end
    if (out_valid !== 1'b0 || out_sof !== 1'b0)
      fail($sformatf("out_valid or out_sof is 1 at core edge %0d with no readout", edge_count + 1));
    for (int flag = 0; flag < 8; flag++) begin
      if (safety_flag[flag] === 1'b1 && (flag != FRAMING || after < 0))
        fail($sformatf("safety_flag[%0d] is 1 at core edge %0d", flag, edge_count + 1));
    end
    if (safety_flag[FRAMING] === 1'b1)
      framing_pulses++;
`else
    if (control !== '0)
      fail($sformatf("control outputs are %b at core edge %0d, not idle", control, edge_count + 1));
`endif
  endtask

  // A start that is not unknown would make the run prove nothing.
  int unknown_at_start;

  initial begin
    int last_edge;
    #(ASSERT_NS / 2.0);
    unknown_at_start = 0;
    for (int bit_index = 0; bit_index < CONTROL_W; bit_index++)
      unknown_at_start += $isunknown(control[bit_index]);
    if (unknown_at_start == 0)
      fail("control outputs are known before the reset is asserted, so the start is not unknown");
    last_edge = -1;
    forever begin
      @(negedge core_clk);
      if (core_edges != last_edge) begin
        check_sample(core_edges);
        last_edge = core_edges;
      end
      if (release_edge >= 0 && core_edges >= release_edge + RUN_AFTER_RELEASE)
        break;
    end

    // results
`ifdef LEVEL_TOP
    if (ready_rise < 0)
      fail($sformatf("cmd_ready still 0 at %0d core edges after the release", RUN_AFTER_RELEASE));
    if (framing_pulses > 1)
      fail($sformatf("%0d framing flag pulses after the release, where the resynchronization gives one", framing_pulses));
    $display("core release after %0d core edges, cmd_ready 1 from edge %0d after the release, %0d framing pulse(s)",
             release_edge, ready_rise + 1, framing_pulses);
`endif
    $display("control outputs unknown before the assertion: %0d of %0d, all 0 from core edge %0d",
             unknown_at_start, CONTROL_W, first_known + 1);
    if (failures == 0)
      $display("PASS reset_x: %0d control outputs known and idle from core edge %0d to %0d edges after the release",
               CONTROL_W, ACT_EDGE + 1, RUN_AFTER_RELEASE);
    else
      $display("FAIL reset_x: %0d unknown or wrong samples", failures);
    $finish;
  end

endmodule

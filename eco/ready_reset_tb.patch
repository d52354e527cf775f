Release 1.3: the top bench's case ready_reset asserts core_rst_n at six phases of core_clk while a word is offered with cmd_ready at 1, and requires cmd_ready 0 from the first edge after the assertion and the held word taken after the sweep; mask_resets offers its cut-short packet's payload word before the assertion.

--- a/tb/katherine_dtl_tb.sv	2026-12-28 01:19:37.007718157 +0000
+++ b/tb/katherine_dtl_tb.sv	2026-12-28 01:19:37.010564759 +0000
@@ -2607,8 +2607,12 @@
     int flags_before;
     bit wanted;
     first_edge = core_cycle + 8;
+
+    // The payload word is accepted at the edge before the assertion. A word
+    // offered at the first edge after it is not accepted, and the host would
+    // hold it into the mask write's planned edge.
     if (mid_packet)
-      send_at(first_edge, '{cal_write_header(3'd7, 9), 32'h1234_5678});
+      send_at(first_edge - 1, '{cal_write_header(3'd7, 9), 32'h1234_5678});
     release_edge = first_edge + CORE_RESET_EDGES;
     pulse_edge = release_edge + ready_delay + (at_issue_edge ? 2 : 3);
     release_edge += ((rd_edge_cycle - (pulse_edge + 1 - framing_delay)) % LOCKED_RD_CYCLES + LOCKED_RD_CYCLES)
@@ -2998,6 +3002,127 @@
     mismatch_budget = 0;
   endtask
 
+  // cmd_ready against the assertion of the core reset
+
+  localparam int READY_RESET_PHASES = 6;
+  localparam int READY_STREAM_WORDS = 16;
+  localparam int READY_RISE_EDGES = SWEEP_EDGES + 1;
+
+  // Mask headers that differ in their low bits, so that the word held over
+  // the reset is known. Classes 0 to 2 cannot pulse without readout, and every
+  // other class stays reported.
+  function automatic logic [31:0] stream_word(int index);
+    return mask_header(8'hf8 | 8'(index % 8));
+  endfunction
+
+  // Edges are counted from the assertion, E1 being the first rising edge
+  // after it, and from the release, 1 being the first edge after that.
+  task automatic watch_ready(int phase_index, real phase_ns);
+    int edge_index;
+    int release_edge;
+    int after_release;
+    bit done;
+    logic [31:0] offered;
+    string where;
+    where = $sformatf("ready_reset phase %0d, core_rst_n low %0.3f ns after edge E0", phase_index, phase_ns);
+    edge_index = 0;
+    release_edge = 0;
+    done = 1'b0;
+    while (!done) begin
+      @(posedge core_clk);
+      edge_index++;
+      if (edge_index == 1)
+        offered = cmd_data;
+      if (core_rst_n && release_edge == 0)
+        release_edge = edge_index;
+      after_release = (release_edge > 0) ? edge_index - release_edge + 1 : 0;
+
+      if (after_release >= READY_RISE_EDGES && cmd_ready === 1'b1) begin
+        if (cmd_valid !== 1'b1 || cmd_data !== offered)
+          fail($sformatf("%s: word %h offered at E1 is not the word %h taken when cmd_ready rose", where,
+                         offered, cmd_data));
+        note($sformatf("%s: word %h held from E1, taken at edge %0d after the release", where, offered,
+                       after_release));
+        done = 1'b1;
+      end
+      else if (cmd_ready !== 1'b0) begin
+        fail($sformatf("%s: cmd_ready %b at edge E%0d%s%s", where, cmd_ready, edge_index,
+                       (release_edge > 0) ? $sformatf(", edge %0d after the release", after_release) : "",
+                       (cmd_valid === 1'b1) ? $sformatf(", word %h accepted", cmd_data) : ""));
+      end
+      else if (after_release > READY_RISE_EDGES + 1) begin
+        fail($sformatf("%s: cmd_ready still 0 at edge %0d after the release", where, after_release));
+        done = 1'b1;
+      end
+    end
+  endtask
+
+  function automatic bit stream_running();
+    return cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_words.size() >= 2;
+  endfunction
+
+  // One core reset, asserted at phase_ns after edge E0 while a mask header is
+  // offered and cmd_ready is 1, held for its minimum length and released.
+  task automatic ready_reset_at(int phase_index, real phase_ns);
+    int edges;
+    for (int i = 0; i < READY_STREAM_WORDS; i++)
+      send_word(stream_word(i));
+
+    // stream running
+    edges = 0;
+    do begin
+      @(posedge core_clk);
+      #(0.2);
+      edges++;
+    end while (!stream_running() && edges < 20);
+    if (!stream_running())
+      fail($sformatf("ready_reset phase %0d: mask headers not accepted back to back", phase_index));
+    repeat (random_below(8))
+      @(posedge core_clk);
+
+    @(posedge core_clk);
+    #(phase_ns);
+    if (cmd_valid !== 1'b1 || cmd_ready !== 1'b1)
+      fail($sformatf("ready_reset phase %0d: cmd_valid %b, cmd_ready %b at the assertion", phase_index,
+                     cmd_valid, cmd_ready));
+    core_rst_n = 1'b0;
+    expect_flag(FLAG_FRAMING, 1, 1);
+    fork
+      begin
+        wait_minimum_reset();
+        core_rst_n = 1'b1;
+      end
+      watch_ready(phase_index, phase_ns);
+    join
+    wait_sweep();
+
+    // the stream and a malformed header after the sweep
+    wait_commands();
+    send_word(header(4'd6, 3'd0, 25'd0));
+    wait_commands();
+    check_flags($sformatf("ready_reset phase %0d", phase_index));
+  endtask
+
+  // Phases are spread over the core period, one in each sixth of it and
+  // clear of the rising edges. They are drawn before the command stream
+  // runs, so that a seed gives the same phases whatever the design does.
+  task automatic test_ready_reset();
+    real phase_ns [READY_RESET_PHASES];
+    foreach (phase_ns[i])
+      phase_ns[i] = core_period_ns * (real'(i) + 0.2 + 0.6 * real'(random_below(1000)) / 1000.0)
+                    / real'(READY_RESET_PHASES);
+    reset_both();
+    wait_sweep();
+    counting_flags = 1'b1;
+    expect_flag(FLAG_FRAMING, 0, 2);
+    cmd_gap_percent = 0;
+    foreach (phase_ns[i])
+      ready_reset_at(i, phase_ns[i]);
+    send_word(MASK_REPORT_ALL);
+    wait_commands();
+    figure("ready_reset_end_ns", real'(now_ps()) / 1000.0);
+  endtask
+
   task automatic finish_test();
     check_flags("end");
     if (latency_max - latency_min > 2 * SLOT_CYCLES)
@@ -3067,6 +3192,7 @@
         "mask_images": test_mask_images();
         "mask_payload": test_mask_payload();
         "mask_forward": test_mask_forward();
+        "ready_reset": test_ready_reset();
         default: bench_error({"unknown test ", tests[i]});
       endcase
     end

Testbench for release 1.1: the reference parses FLAG_MASK and applies the flag
mask at the pin register, and two runs check the mask (mask, mask_resets).

--- a/tb/katherine_dtl_tb.sv
+++ b/tb/katherine_dtl_tb.sv
@@ -232,6 +232,91 @@
   logic [31:0] held_words [$];
   int payload_left = 0;
 
+  // flag mask of the reference
+
+  localparam logic [3:0] MASK_OPCODE = 4'd5;
+  localparam logic [7:0] MASK_ALL = 8'hff;
+  localparam longint NEVER_PS = 64'h7fff_ffff_ffff_ffff;
+
+  typedef struct packed {
+    longint issue_ps;
+    logic [7:0] value;
+  } mask_load_t;
+
+  // Loads are kept by the time of their issuing edge, which is exact only
+  // where no word ahead waits for the configuration pipeline.
+  mask_load_t mask_loads [$];
+  logic [7:0] mask_base = MASK_ALL;
+  longint decoder_take_ps = 0;
+
+  // A mask write held behind a COMMIT issues at an edge that the ports do
+  // not show, so the pins are not judged by the mask until after its replay.
+  longint mask_unsure_until_ps = -1;
+
+  // classes near a mask change
+  logic [7:0] mask_fuzzy = '0;
+
+  // last mask write
+  longint mask_accept_ps = -1;
+  longint mask_issue_ps = -1;
+  int mask_accept_cycle = -1;
+  int mask_writes = 0;
+
+  function automatic logic [31:0] mask_header(logic [7:0] mask, logic [2:0] partition = 3'd0);
+    return {MASK_OPCODE, partition, 9'd0, ~mask, mask};
+  endfunction
+
+  function automatic bit mask_header_ok(logic [31:0] word);
+    return word[31:28] == MASK_OPCODE && word[24:16] == 9'd0 && word[15:8] == ~word[7:0] && word[6];
+  endfunction
+
+  // mask of the pin register edge before the sampling edge
+  function automatic logic [7:0] mask_at(longint sample_ps);
+    logic [7:0] value;
+    value = mask_base;
+    foreach (mask_loads[i])
+      if (mask_loads[i].issue_ps < sample_ps - core_ps(2) + core_ps(1) / 2)
+        value = mask_loads[i].value;
+    return value;
+  endfunction
+
+  function automatic bit mask_unsure();
+    return now_ps() < mask_unsure_until_ps;
+  endfunction
+
+  function automatic void reset_mask();
+    mask_loads.delete();
+    mask_base = MASK_ALL;
+    mask_unsure_until_ps = -1;
+  endfunction
+
+  function automatic void mask_word(logic [31:0] word);
+    if (!mask_header_ok(word)) begin
+      expect_flag(FLAG_COMMAND, 1, 1);
+      return;
+    end
+    mask_loads.push_back('{decoder_take_ps, word[7:0]});
+    mask_accept_ps = now_ps();
+    mask_accept_cycle = core_cycle;
+    mask_issue_ps = decoder_take_ps;
+    mask_writes++;
+  endfunction
+
+  // FLAG_MASK ahead of a waiting COMMIT
+  function automatic bit mask_passes_commit();
+    int i;
+    int packets;
+    i = 0;
+    packets = 0;
+    while (i < held_words.size()) begin
+      if (held_words[i][31:28] == MASK_OPCODE || !header_ok(held_words[i]))
+        return 1'b0;
+      packets++;
+      i += 1 + payload_words(held_words[i][31:28]);
+    end
+    return i == held_words.size() && packets <= 1;
+  endfunction
+
   // pop latency: spans from the input register edge to the last output beat
   // with rd_clk locked, and the crossing of one marker beat whose channel
   // flag shows its pop
@@ -264,11 +349,22 @@
   int flag_low [FLAG_W];
   int flag_high [FLAG_W];
 
+  // a masked pulse is lost
   function automatic void expect_flag(int bit_index, int low, int high);
+    if (mask_fuzzy[bit_index])
+      low = 0;
+    else if (!mask_at(now_ps())[bit_index])
+      return;
     flag_low[bit_index] += low;
     flag_high[bit_index] += high;
   endfunction
 
+  // pulses placed by the test
+  function automatic void expect_pulses(int bit_index, int count);
+    flag_low[bit_index] += count;
+    flag_high[bit_index] += count;
+  endfunction
+
   // configuration execution
 
   function automatic void reset_reference();
@@ -287,6 +383,7 @@
     packet.delete();
     held_words.delete();
     payload_left = 0;
+    reset_mask();
   endfunction
 
   function automatic void write_cal(int p, int word, logic [63:0] value);
@@ -332,11 +429,28 @@
 
   // A word after a COMMIT is held until the load, because packets execute
   // in order and the COMMIT completes only at the load.
-  function automatic void command_word(logic [31:0] word);
+  function automatic void command_word(logic [31:0] word, bit replay = 1'b0);
+    longint take_ps;
+    take_ps = now_ps() + core_ps(2);
+    if (take_ps < decoder_take_ps + core_ps(1))
+      take_ps = decoder_take_ps + core_ps(1);
+    decoder_take_ps = take_ps;
+    if (replay && word[31:28] == MASK_OPCODE)
+      mask_unsure_until_ps = now_ps() + core_ps(200);
     if (commit_pending) begin
+      if (word[31:28] == MASK_OPCODE && mask_passes_commit()) begin
+        mask_word(word);
+        return;
+      end
+      if (word[31:28] == MASK_OPCODE)
+        mask_unsure_until_ps = NEVER_PS;
       held_words.push_back(word);
       return;
     end
+    if (payload_left == 0 && word[31:28] == MASK_OPCODE) begin
+      mask_word(word);
+      return;
+    end
     if (payload_left == 0) begin
       if (!header_ok(word)) begin
         expect_flag(FLAG_COMMAND, 1, 1);
@@ -361,7 +475,7 @@
     words = held_words;
     held_words.delete();
     foreach (words[i])
-      command_word(words[i]);
+      command_word(words[i], 1'b1);
   endfunction
 
   // readout processing
@@ -509,6 +623,13 @@
   int core_reset_age = 0;
   bit counting_flags = 1'b0;
 
+  // first edge with cmd_ready 1 after the last core reset
+  int ready_cycle = 0;
+
+  // pulses at the pins, counted or not
+  int pulses [FLAG_W];
+  int pulse_cycle [FLAG_W];
+
   always @(posedge core_clk) begin
     core_cycle++;
     if (!core_rst_n || !rd_rst_n)
@@ -544,6 +665,7 @@
                        core_cycle - core_release_cycle));
       sweep_pending = 1'b0;
       sweep_done_ps = now_ps();
+      ready_cycle = core_cycle;
       if (last_dropped_sof_ps >= 0 && sweep_done_ps - last_dropped_sof_ps < core_ps(16))
         bench_error("rd_sof at the end of the clear sweep");
     end
@@ -564,6 +686,22 @@
           flag_seen[i]++;
         else if (safety_flag[i] !== 1'b0)
           fail($sformatf("safety_flag[%0d] unknown", i));
+
+    // no pulse of a masked class
+    while (mask_loads.size() > 0 && mask_loads[0].issue_ps < now_ps() - core_ps(4))
+      mask_base = mask_loads.pop_front().value;
+    if (core_release_cycle > 0 && core_reset_age < 2 && !mask_unsure()) begin
+      logic [7:0] governing;
+      governing = mask_at(now_ps());
+      for (int i = 0; i < FLAG_W; i++)
+        if (!governing[i] && safety_flag[i] === 1'b1)
+          fail($sformatf("safety_flag[%0d] high while the mask %h hides its class", i, governing));
+    end
+    for (int i = 0; i < FLAG_W; i++)
+      if (safety_flag[i] === 1'b1) begin
+        pulses[i]++;
+        pulse_cycle[i] = core_cycle;
+      end
   end
 
   // command driver
@@ -705,6 +843,7 @@
     int latency_ps;
     int cycles;
     bit clamp_any;
+    bit clamp_unsure;
 
     // optional tail of a readout reset that did not come out
     while (expected.size() > 0 && expected[0].optional && out_group_index == 0
@@ -732,6 +871,7 @@
       fail($sformatf("out_sof %b on output beat %0d of readout beat %0d", out_sof, out_group_index, entry.beat));
 
     clamp_any = 1'b0;
+    clamp_unsure = 1'b0;
     for (int p = 0; p < PARTITIONS; p++) begin
       for (int j = 0; j < 2; j++) begin
         int r;
@@ -767,6 +907,7 @@
           mismatch_budget--;
           flag_low[FLAG_CLAMP]--;
           flag_high[FLAG_CLAMP]++;
+          clamp_unsure = 1'b1;
           continue;
         end
         if (seen !== want.result)
@@ -779,6 +920,8 @@
       expect_flag(FLAG_CLAMP, 1, 1);
       clamp_beats++;
     end
+    if (clamp_exact)
+      check_clamp_pin(clamp_any, clamp_unsure);
 
     // lane fill over whole closed frames
     if (entry.frame_start && out_group_index == 0) begin
@@ -815,6 +958,52 @@
     end
   endfunction
 
+  // clamp flag beside each result beat
+  bit clamp_exact = 1'b0;
+
+  typedef struct packed {
+    longint sample_ps;
+    logic seen;
+  } clamp_sample_t;
+
+  clamp_sample_t clamp_samples [$];
+
+  function automatic void check_clamp_pin(bit clamp_any, bit unsure);
+    logic wanted;
+    if (unsure && !clamp_any)
+      return;
+    wanted = clamp_any && mask_at(now_ps())[FLAG_CLAMP];
+    if (clamp_any)
+      clamp_samples.push_back('{now_ps(), safety_flag[FLAG_CLAMP]});
+    if (!mask_unsure() && safety_flag[FLAG_CLAMP] !== wanted)
+      fail($sformatf("safety_flag[7] %b on a result beat, expected %b (mask %h)",
+                     safety_flag[FLAG_CLAMP], wanted, mask_at(now_ps())));
+  endfunction
+
+  function automatic int cycles_after(longint from_ps, longint to_ps);
+    return int'((to_ps - from_ps + core_ps(1) / 2) / core_ps(1));
+  endfunction
+
+  // First pin register edge after A that shows the new bit 7, or -1 where
+  // a gap between result beats hides the change.
+  function automatic int clamp_change_edge(logic old_bit, logic new_bit);
+    int last_old;
+    int first_new;
+    last_old = -100;
+    first_new = -1;
+    foreach (clamp_samples[i]) begin
+      int pin_edge;
+      pin_edge = cycles_after(mask_accept_ps, clamp_samples[i].sample_ps) - 1;
+      if (pin_edge < 0 || first_new >= 0)
+        continue;
+      if (clamp_samples[i].seen === new_bit)
+        first_new = pin_edge;
+      else if (clamp_samples[i].seen === old_bit)
+        last_old = pin_edge;
+    end
+    return (first_new >= 0 && last_old == first_new - 1) ? first_new : -1;
+  endfunction
+
   // A beat lost to a reset may have raised its clamp flags before the loss.
   function automatic void discard_head();
     closing_beat_t entry;
@@ -848,6 +1037,8 @@
     else if (core_reset_age < 2 && out_valid !== 1'b0 && counting_flags) begin
       fail("out_valid unknown");
     end
+    if (clamp_exact && core_reset_age < 2 && out_valid === 1'b0 && safety_flag[FLAG_CLAMP] === 1'b1)
+      fail("safety_flag[7] without a result beat");
 
     // results must not wait past the bound, also in a readout gap
     if (expected.size() > 0 && core_reset_age < 2
@@ -1918,6 +2109,646 @@
     figure("faults_injected", real'(dtl_sram_fault_pkg::injected));
   endtask
 
+  // flag mask: stimulus helpers
+
+  // last rd_clk edge in core edges
+  int rd_edge_cycle = 0;
+
+  always @(posedge rd_clk)
+    rd_edge_cycle = core_cycle;
+
+  // returns just after that edge
+  task automatic wait_edge(int edge_number);
+    while (core_cycle < edge_number) begin
+      @(posedge core_clk);
+      #(0.2);
+    end
+  endtask
+
+  task automatic wait_cycles(int cycles);
+    repeat (cycles)
+      @(posedge core_clk);
+  endtask
+
+  // words back to back, the last at accept_edge
+  task automatic send_at(int accept_edge, logic [31:0] words [$]);
+    wait_edge(accept_edge - 1 - words.size());
+    if (core_cycle != accept_edge - 1 - words.size())
+      bench_error("command words planned for an edge already passed");
+    foreach (words[i])
+      send_word(words[i]);
+  endtask
+
+  // mask write behind other words
+  task automatic write_mask_at(int accept_edge, logic [31:0] ahead [$], logic [7:0] mask,
+                               logic [2:0] partition = 3'd0);
+    logic [31:0] words [$];
+    int writes_before;
+    words = ahead;
+    words.push_back(mask_header(mask, partition));
+    writes_before = mask_writes;
+    send_at(accept_edge, words);
+    wait_edge(accept_edge + 1);
+    if (mask_writes != writes_before + 1 || mask_accept_cycle != accept_edge)
+      fail($sformatf("mask write planned for edge %0d accepted at edge %0d", accept_edge, mask_accept_cycle));
+  endtask
+
+  function automatic int issue_cycles();
+    return cycles_after(mask_accept_ps, mask_issue_ps);
+  endfunction
+
+  // single-bit image of a header
+  function automatic logic [31:0] image(logic [31:0] word, int flipped);
+    return word ^ (32'd1 << flipped);
+  endfunction
+
+  // sums of 24 to 63, which clamp at a = 2^-6
+  function automatic void plan_clamp();
+    for (int p = 0; p < PARTITIONS; p++)
+      for (int n = 0; n < PIXELS; n++)
+        next_delta[p][n] = 6'(24 + random_below(40));
+  endfunction
+
+  task automatic clamp_configure(int words);
+    for (int e = 0; e < TRIM_ENTRIES; e++)
+      trim_write(7, e, 32'hffff_ffff, inverse_of(32'hffff_ffff));
+    for (int p = 0; p < PARTITIONS; p++)
+      temp_write(p, temp_scale_of(p));
+    for (int w = 0; w < words; w++)
+      cal_write(7, w, cal_value());
+    commit();
+    wait_commands();
+    pause(COMMIT_GUARD_CYCLES);
+  endtask
+
+  task automatic fault_of_class(int class_index, int beat);
+    case (class_index)
+      FLAG_STATE_PARITY: inject(dtl_sram_fault_pkg::FAULT_READ, 64'h1, "u_state_banks", FLAG_STATE_PARITY, beat);
+      FLAG_CAL_PARITY: inject(dtl_sram_fault_pkg::FAULT_READ, 64'h1, "u_cal_banks", FLAG_CAL_PARITY, beat);
+      FLAG_RESIDUE: inject(dtl_sram_fault_pkg::FAULT_READ, 64'h41, "u_state_banks", FLAG_RESIDUE, beat);
+      default: bench_error("no fault for this class");
+    endcase
+  endtask
+
+  // mask changes seen on bit 7
+  int clamp_changes = 0;
+  int clamp_change_min = 1 << 30;
+  int clamp_change_max = 0;
+
+  function automatic void note_clamp_change(logic old_bit, logic new_bit, string where);
+    int change_edge;
+    change_edge = clamp_change_edge(old_bit, new_bit);
+    if (change_edge < 0)
+      return;
+    clamp_changes++;
+    clamp_change_min = (change_edge < clamp_change_min) ? change_edge : clamp_change_min;
+    clamp_change_max = (change_edge > clamp_change_max) ? change_edge : clamp_change_max;
+    note($sformatf("%s: clamp flag changes at edge A + %0d (issue at A + %0d)", where, change_edge,
+                   issue_cycles()));
+  endfunction
+
+  // flag mask in clamped frames
+
+  // The masks of classes 0 and 1 are the CAL_WRITE images that form masks,
+  // so that their values show.
+  task automatic mask_classes_read();
+    plan_clamp();
+    clamp_samples.delete();
+    fork
+      send_read(1'b1);
+      begin
+        // reset value
+        fault_of_class(FLAG_STATE_PARITY, 10);
+        fault_of_class(FLAG_CAL_PARITY, 20);
+        fault_of_class(FLAG_RESIDUE, 30);
+        wait_beat(35);
+        send_word(header(4'd6, 3'd0, 25'd0));
+
+        wait_beat(50);
+        send_word(image(cal_write_header(3'd0, 510), 30));
+        fault_of_class(FLAG_STATE_PARITY, 65);
+        fault_of_class(FLAG_CAL_PARITY, 75);
+        fault_of_class(FLAG_RESIDUE, 85);
+        fault_of_class(FLAG_STATE_PARITY, 95);
+        wait_beat(110);
+        send_word(image(cal_write_header(3'd7, 255), 30));
+        fault_of_class(FLAG_STATE_PARITY, 125);
+
+        wait_beat(140);
+        send_word(image(cal_write_header(3'd7, 765), 30));
+        fault_of_class(FLAG_CAL_PARITY, 155);
+        fault_of_class(FLAG_STATE_PARITY, 165);
+        fault_of_class(FLAG_RESIDUE, 175);
+        fault_of_class(FLAG_CAL_PARITY, 185);
+        wait_beat(200);
+        send_word(image(cal_write_header(3'd0, 255), 30));
+        fault_of_class(FLAG_CAL_PARITY, 215);
+
+        wait_beat(230);
+        send_word(mask_header(8'hfb));
+        fault_of_class(FLAG_RESIDUE, 245);
+        fault_of_class(FLAG_STATE_PARITY, 255);
+        fault_of_class(FLAG_CAL_PARITY, 265);
+        fault_of_class(FLAG_RESIDUE, 275);
+        wait_beat(290);
+        send_word(mask_header(MASK_ALL));
+        fault_of_class(FLAG_RESIDUE, 305);
+
+        wait_beat(320);
+        send_word(image(cal_write_header(3'd7, 1020), 30));
+        fault_of_class(FLAG_STATE_PARITY, 335);
+        fault_of_class(FLAG_CAL_PARITY, 345);
+        fault_of_class(FLAG_RESIDUE, 355);
+        wait_beat(370);
+        send_word(image(cal_write_header(3'd0, 255), 30));
+        fault_of_class(FLAG_STATE_PARITY, 385);
+        fault_of_class(FLAG_CAL_PARITY, 395);
+
+        // clamp masked alone
+        wait_beat(410);
+        clamp_samples.delete();
+        send_word(mask_header(8'h7f));
+        fault_of_class(FLAG_STATE_PARITY, 425);
+        note_clamp_change(1'b1, 1'b0, "clamp masked");
+        fault_of_class(FLAG_CAL_PARITY, 435);
+        fault_of_class(FLAG_RESIDUE, 445);
+        wait_beat(460);
+        clamp_samples.delete();
+        send_word(mask_header(MASK_ALL));
+        wait_cycles(20);
+        note_clamp_change(1'b0, 1'b1, "clamp unmasked");
+      end
+    join
+    mismatch_budget = 0;
+  endtask
+
+  // single-bit images of COMMIT and CAL_WRITE headers on opcode 5
+  task automatic image_pass(logic [7:0] base, output int sent, output int well_formed);
+    logic [31:0] images [$];
+    for (int p = 0; p < 8; p++)
+      images.push_back(image(header(OP_COMMIT, 3'(p), 25'd0), 28));
+    for (int w = 0; w < CAL_WORDS; w++)
+      images.push_back(image(cal_write_header(3'd0, w), 30));
+    for (int w = 0; w < CAL_WORDS; w++)
+      images.push_back(image(cal_write_header(3'd7, w), 30));
+    send_word(mask_header(base));
+    sent = 0;
+    well_formed = 0;
+    foreach (images[i]) begin
+      send_word(images[i]);
+      sent++;
+      if (mask_header_ok(images[i])) begin
+        well_formed++;
+        send_word(mask_header(base));
+      end
+    end
+  endtask
+
+  // malformed mask headers
+  task automatic malformed_masks(logic [7:0] mask);
+    for (int b = 8; b < 16; b++)
+      send_word(image(mask_header(mask), b));
+    send_word(mask_header(mask & 8'hbf));
+    for (int b = 16; b < 25; b++)
+      send_word(image(mask_header(mask), b));
+  endtask
+
+  int image_flags = 0;
+  int images_sent = 0;
+  int images_masks = 0;
+
+  task automatic test_mask();
+    int sent;
+    int well_formed;
+    int flags_before;
+    int seen [2][2];
+    reset_both();
+    wait_sweep();
+    counting_flags = 1'b1;
+    expect_flag(FLAG_FRAMING, 0, 2);
+    clamp_configure(CAL_WORDS);
+    clamp_exact = 1'b1;
+
+    plan_clamp();
+    send_read(1'b1);
+    mask_classes_read();
+    check_flags("mask classes");
+
+    // header images, bit 7 of the base mask clear and set
+    flags_before = pulses[FLAG_COMMAND];
+    fork
+      begin
+        plan_clamp();
+        send_read(1'b1);
+        plan_clamp();
+        send_read(1'b1);
+      end
+      begin
+        wait_beat(16);
+        image_pass(8'h5f, sent, well_formed);
+        images_sent += sent;
+        images_masks += well_formed;
+        image_pass(8'hdf, sent, well_formed);
+        images_sent += sent;
+        images_masks += well_formed;
+        send_word(mask_header(MASK_ALL));
+        wait_commands();
+      end
+    join
+    image_flags = pulses[FLAG_COMMAND] - flags_before;
+    if (image_flags != images_sent - images_masks)
+      fail($sformatf("%0d command flags for %0d malformed images", image_flags, images_sent - images_masks));
+    check_flags("mask images");
+
+    // malformed masks, and the mask's edge with readout running
+    plan_clamp();
+    clamp_samples.delete();
+    fork
+      send_read(1'b1);
+      begin
+        wait_beat(16);
+        send_word(mask_header(8'hbf));
+        send_word(header(4'd6, 3'd0, 25'd0));
+        send_word(mask_header(8'h40));
+        malformed_masks(8'hc0);
+        send_word(header(4'd15, 3'd0, 25'd0));
+        send_word(mask_header(MASK_ALL, 3'd6));
+        malformed_masks(8'h40);
+        wait_commands();
+        seen = '{'{0, 0}, '{0, 0}};
+        for (int attempt = 0; attempt < 6; attempt++)
+          for (int behind = 0; behind < 2; behind++)
+            for (int hide = 1; hide >= 0; hide--) begin
+              logic [31:0] ahead [$];
+              int change_before;
+              if (behind) begin
+                logic [63:0] value;
+                value = cal_value();
+                ahead = '{cal_write_header(3'd7, random_below(CAL_WORDS)), value[31:0], value[63:32]};
+              end
+              clamp_samples.delete();
+              change_before = clamp_changes;
+              write_mask_at(core_cycle + 8 + random_below(4), ahead, hide ? 8'h7f : MASK_ALL);
+              if (issue_cycles() != 2)
+                fail($sformatf("mask write issued %0d edges after its acceptance", issue_cycles()));
+              wait_cycles(12);
+              note_clamp_change(hide != 0, hide == 0, behind ? "behind a CAL_WRITE" : "alone");
+              if (clamp_changes != change_before)
+                seen[behind][hide]++;
+            end
+        foreach (seen[i, j])
+          if (seen[i][j] == 0)
+            fail($sformatf("no change of the clamp flag seen on both sides (%0s, %0s)",
+                           i ? "behind a CAL_WRITE" : "alone", j ? "masked" : "unmasked"));
+      end
+    join
+    clamp_exact = 1'b0;
+    figure("mask_images", real'(images_sent));
+    figure("mask_image_flags", real'(image_flags));
+    figure("mask_changes_seen", real'(clamp_changes));
+    figure("mask_change_min_cycles", real'(clamp_change_min));
+    figure("mask_change_max_cycles", real'(clamp_change_max));
+  endtask
+
+  // flag mask against resets
+
+  localparam int RD_RESET_EDGES = 13;
+  localparam int LOCKED_RD_CYCLES = 2 * SLOT_CYCLES;
+  localparam int CORE_RESET_EDGES = 80;
+  int rd_reset_edge = -1;
+  int framing_delay = -1;
+  int ready_delay = -1;
+
+  // data of dropped bursts
+  logic [CHANNELS*BEAT_W-1:0] burst_data = '0;
+
+  // With rd_clk locked, the framing pulse of this reset falls on a fixed edge.
+  task automatic locked_rd_reset();
+    @(posedge rd_clk);
+    rd_reset_edge = core_cycle;
+    #(0.3);
+    rd_rst_n = 1'b0;
+    repeat (RD_RESET_EDGES)
+      @(posedge rd_clk);
+    #(0.3);
+    rd_rst_n = 1'b1;
+  endtask
+
+  // pairs of rd_sof beats: the first starts a resynchronizing read, the
+  // second raises the framing flag at count 1. A beat with rd_sof on one
+  // channel raises the channel flag.
+  task automatic framing_beats(int pairs, bit with_channel);
+    for (int i = 0; i < pairs; i++) begin
+      drive_beat(ALL, ALL, burst_data);
+      drive_beat(ALL, ALL, burst_data);
+      if (with_channel)
+        drive_beat(ALL, 6'b000001, burst_data);
+    end
+    idle_rd(1);
+  endtask
+
+  task automatic channel_beats(int beats, bit with_framing);
+    for (int i = 0; i < beats; i++) begin
+      drive_beat(ALL, 6'b100000, burst_data);
+      if (with_framing) begin
+        drive_beat(ALL, ALL, burst_data);
+        drive_beat(ALL, ALL, burst_data);
+      end
+    end
+    idle_rd(1);
+  endtask
+
+  // overrun
+  task automatic overrun_beats(int beats);
+    rd_locked = 1'b0;
+    rd_period_ns = 2.0;
+    expect_flag(FLAG_OVERRUN, 1, beats);
+    start_drop("overrun");
+    for (int i = 0; i < beats; i++)
+      drive_beat(ALL, '0, burst_data);
+    idle_rd(1);
+    rd_period_ns = 3.030;
+    idle_rd(20);
+    lock_readout(0.3);
+  endtask
+
+  // class masked in a burst, unmasked after it
+  task automatic mask_burst(int class_index);
+    int flags_before;
+    logic [7:0] hidden;
+    hidden = MASK_ALL & ~(8'd1 << class_index);
+    mask_fuzzy[class_index] = 1'b1;
+    fork
+      case (class_index)
+        FLAG_OVERRUN: overrun_beats(120);
+        FLAG_CHANNEL: channel_beats(16, 1'b1);
+        default: framing_beats(16, 1'b1);
+      endcase
+      begin
+        wait_cycles(70);
+        send_word(mask_header(hidden));
+      end
+    join
+    pause(bound_cycles());
+    mask_fuzzy[class_index] = 1'b0;
+    flags_before = pulses[class_index];
+    send_word(mask_header(MASK_ALL));
+    wait_commands();
+    pause(60);
+    if (pulses[class_index] != flags_before)
+      fail($sformatf("safety_flag[%0d] pulse after its class was unmasked", class_index));
+    case (class_index)
+      FLAG_OVERRUN: overrun_beats(80);
+      FLAG_CHANNEL: channel_beats(2, 1'b0);
+      default: framing_beats(2, 1'b0);
+    endcase
+    pause(bound_cycles());
+    check_flags($sformatf("class %0d masked", class_index));
+  endtask
+
+  // mask write issued at the framing pulse's edge or one edge before it
+  task automatic framing_case(int ahead_kind, logic [7:0] mask, bit at_pulse_edge);
+    logic [31:0] ahead [$];
+    logic [7:0] old_mask;
+    logic [63:0] value;
+    int pulse_edge;
+    int flags_before;
+    bit wanted;
+    string name;
+    old_mask = mask_at(now_ps());
+    value = cal_value();
+    case (ahead_kind)
+      1: ahead = '{cal_write_header(3'd7, random_below(CAL_WORDS)), value[31:0], value[63:32]};
+      2: ahead = '{commit_header()};
+      default: ;
+    endcase
+    name = $sformatf("mask %h %s, issued at the pulse's edge%s", mask,
+                     ahead_kind == 1 ? "behind a CAL_WRITE" : ahead_kind == 2 ? "behind a COMMIT" : "alone",
+                     at_pulse_edge ? "" : " - 1");
+    flags_before = pulses[FLAG_FRAMING];
+    rd_reset_edge = -1;
+    fork
+      locked_rd_reset();
+      begin
+        wait (rd_reset_edge >= 0);
+        pulse_edge = rd_reset_edge + framing_delay - 1;
+        write_mask_at(pulse_edge - (at_pulse_edge ? 2 : 3), ahead, mask);
+      end
+    join
+    wait_edge(pulse_edge + 20);
+    wanted = at_pulse_edge ? old_mask[FLAG_FRAMING] : mask[FLAG_FRAMING];
+    expect_pulses(FLAG_FRAMING, int'(wanted));
+    if (issue_cycles() != 2)
+      fail($sformatf("%s: issued %0d edges after its acceptance", name, issue_cycles()));
+    if (pulses[FLAG_FRAMING] != flags_before + int'(wanted))
+      fail($sformatf("%s: %0d framing pulses, expected %0d", name, pulses[FLAG_FRAMING] - flags_before, wanted));
+    else if (wanted && pulse_cycle[FLAG_FRAMING] != pulse_edge + 1)
+      fail($sformatf("%s: framing pulse at edge %0d, expected %0d", name, pulse_cycle[FLAG_FRAMING],
+                     pulse_edge + 1));
+    note($sformatf("%s: accepted at %0d, pulse %s at %0d", name, mask_accept_cycle,
+                   wanted ? "seen" : "lost", pulse_edge + 1));
+
+    // load of the COMMIT
+    if (ahead_kind == 2) begin
+      idle_rd(10);
+      drive_beat(ALL, ALL, burst_data);
+      idle_rd(1);
+      pause(COMMIT_GUARD_CYCLES + bound_cycles());
+    end
+  endtask
+
+  // The reset's framing pulse comes before cmd_ready rises, so every mask
+  // bit is set for it.
+  task automatic core_reset_at(int first_edge, int release_edge);
+    wait_edge(first_edge - 1);
+    #(0.2);
+    core_rst_n = 1'b0;
+    expect_pulses(FLAG_FRAMING, 1);
+    wait_edge(release_edge);
+    #(0.1);
+    core_rst_n = 1'b1;
+  endtask
+
+  // core reset at edge A + offset
+  task automatic core_reset_on_mask(int offset);
+    int accept_edge;
+    accept_edge = core_cycle + 6;
+    send_at(accept_edge, '{mask_header(8'h5f)});
+    core_reset_at(accept_edge + offset, accept_edge + offset + CORE_RESET_EDGES);
+    wait_sweep();
+    if (ready_delay < 0)
+      ready_delay = ready_cycle - (accept_edge + offset + CORE_RESET_EDGES);
+    else if (ready_cycle - (accept_edge + offset + CORE_RESET_EDGES) != ready_delay)
+      note("cmd_ready rose at another edge after the release");
+    pause(40);
+    check_flags($sformatf("core reset at edge A + %0d of a mask write", offset));
+  endtask
+
+  // The core reset's release is placed so that a readout reset's framing
+  // pulse meets edge A + 2 or A + 3 of the first mask write after it.
+  task automatic mask_after_core_reset(bit mid_packet, logic [7:0] mask, bit at_issue_edge);
+    int first_edge;
+    int release_edge;
+    int accept_edge;
+    int pulse_edge;
+    int assert_edge;
+    int flags_before;
+    bit wanted;
+    first_edge = core_cycle + 8;
+    if (mid_packet)
+      send_at(first_edge, '{cal_write_header(3'd7, 9), 32'h1234_5678});
+    release_edge = first_edge + CORE_RESET_EDGES;
+    pulse_edge = release_edge + ready_delay + (at_issue_edge ? 2 : 3);
+    release_edge += ((rd_edge_cycle - (pulse_edge + 1 - framing_delay)) % LOCKED_RD_CYCLES + LOCKED_RD_CYCLES)
+                    % LOCKED_RD_CYCLES;
+    accept_edge = release_edge + ready_delay;
+    pulse_edge = accept_edge + (at_issue_edge ? 2 : 3);
+    assert_edge = pulse_edge + 1 - framing_delay;
+    fork
+      core_reset_at(first_edge, release_edge);
+      begin
+        wait_edge(release_edge + 20);
+        send_word(mask_header(mask));
+      end
+      begin
+        wait_edge(assert_edge - 2);
+        flags_before = pulses[FLAG_FRAMING];
+        locked_rd_reset();
+        if (rd_reset_edge != assert_edge)
+          bench_error("readout reset off its planned edge");
+      end
+    join
+    wait_edge(pulse_edge + 20);
+    wanted = at_issue_edge ? 1'b1 : mask[FLAG_FRAMING];
+    expect_pulses(FLAG_FRAMING, int'(wanted));
+    if (mask_accept_cycle != accept_edge)
+      fail($sformatf("first mask write after the core reset accepted at edge %0d, not %0d",
+                     mask_accept_cycle, accept_edge));
+    if (pulses[FLAG_FRAMING] != flags_before + int'(wanted))
+      fail($sformatf("mask %h at the end of a core reset%s: %0d framing pulses at edge A + %0d, expected %0d",
+                     mask, mid_packet ? " in mid-packet" : "", pulses[FLAG_FRAMING] - flags_before,
+                     pulse_edge - accept_edge, wanted));
+    else if (wanted && pulse_cycle[FLAG_FRAMING] != pulse_edge + 1)
+      fail($sformatf("framing pulse at edge %0d, expected %0d", pulse_cycle[FLAG_FRAMING], pulse_edge + 1));
+    wait_sweep();
+    check_flags("mask write after a core reset");
+  endtask
+
+  // mask write at the first edge after a readout reset
+  task automatic mask_after_rd_reset(logic [7:0] mask);
+    int flags_before;
+    flags_before = pulses[FLAG_FRAMING];
+    rd_reset_edge = -1;
+    fork
+      locked_rd_reset();
+      begin
+        wait (rd_reset_edge >= 0);
+        write_mask_at(rd_reset_edge + RD_RESET_EDGES * LOCKED_RD_CYCLES + 1, '{}, mask);
+      end
+    join
+    pause(framing_delay + 20);
+    expect_pulses(FLAG_FRAMING, int'(mask[FLAG_FRAMING]));
+    if (pulses[FLAG_FRAMING] != flags_before + int'(mask[FLAG_FRAMING]))
+      fail($sformatf("mask %h at the first edge after a readout reset: %0d framing pulses", mask,
+                     pulses[FLAG_FRAMING] - flags_before));
+  endtask
+
+  task automatic test_mask_resets();
+    int flags_before;
+    reset_both();
+    wait_sweep();
+    counting_flags = 1'b1;
+    expect_flag(FLAG_FRAMING, 0, 2);
+    lock_readout(0.3);
+
+    // reset value
+    framing_beats(2, 1'b1);
+    overrun_beats(80);
+    send_word(header(4'd6, 3'd0, 25'd0));
+    pause(bound_cycles());
+    check_flags("reset value");
+
+    // edge of a readout reset's framing pulse
+    flags_before = pulses[FLAG_FRAMING];
+    locked_rd_reset();
+    pause(300);
+    expect_pulses(FLAG_FRAMING, 1);
+    if (pulses[FLAG_FRAMING] != flags_before + 1)
+      bench_error("no single framing pulse after a readout reset");
+    framing_delay = pulse_cycle[FLAG_FRAMING] - rd_reset_edge;
+
+    // readout reset with framing masked
+    send_word(mask_header(8'hdf));
+    wait_commands();
+    flags_before = pulses[FLAG_FRAMING];
+    locked_rd_reset();
+    pause(framing_delay + 20);
+    send_word(mask_header(MASK_ALL));
+    wait_commands();
+    pause(60);
+    if (pulses[FLAG_FRAMING] != flags_before)
+      fail("framing pulse of a readout reset with framing masked");
+    check_flags("readout reset, framing masked");
+
+    // classes masked alone
+    mask_burst(FLAG_FRAMING);
+    mask_burst(FLAG_CHANNEL);
+    mask_burst(FLAG_OVERRUN);
+
+    // mask edge with readout stopped
+    for (int ahead_kind = 0; ahead_kind < 3; ahead_kind++)
+      for (int at_pulse_edge = 1; at_pulse_edge >= 0; at_pulse_edge--) begin
+        framing_case(ahead_kind, 8'hdf, at_pulse_edge);
+        framing_case(ahead_kind, MASK_ALL, at_pulse_edge);
+      end
+    check_flags("mask edge, readout stopped");
+
+    // core resets against mask writes
+    for (int offset = 0; offset < 3; offset++)
+      core_reset_on_mask(offset);
+    mask_after_core_reset(1'b1, 8'hdf, 1'b0);
+    mask_after_core_reset(1'b0, 8'hdf, 1'b1);
+    mask_after_rd_reset(MASK_ALL);
+    mask_after_rd_reset(8'hdf);
+    send_word(mask_header(MASK_ALL));
+    wait_commands();
+    check_flags("mask write after a reset");
+
+    // reset value after a core reset in mid-packet
+    send_word(mask_header(8'h40));
+    wait_commands();
+    pause(20);
+    begin
+      int first_edge;
+      first_edge = core_cycle + 8;
+      send_at(first_edge, '{cal_write_header(3'd7, 9), 32'h1234_5678});
+      core_reset_at(first_edge, first_edge + CORE_RESET_EDGES);
+    end
+    send_word(header(4'd6, 3'd0, 25'd0));
+    wait_sweep();
+    framing_beats(2, 1'b1);
+    overrun_beats(80);
+    rd_locked = 1'b0;
+    clamp_configure(32);
+    plan_clamp();
+    send_read(1'b1);
+    plan_clamp();
+    clamp_exact = 1'b1;
+    fork
+      send_read(1'b1, 15);
+      begin
+        fault_of_class(FLAG_STATE_PARITY, 2);
+        fault_of_class(FLAG_CAL_PARITY, 6);
+        fault_of_class(FLAG_RESIDUE, 10);
+      end
+    join
+    drain();
+    clamp_exact = 1'b0;
+    mismatch_budget = 0;
+    figure("mask_framing_delay_cycles", real'(framing_delay));
+    figure("mask_ready_delay_cycles", real'(ready_delay));
+  endtask
+
   task automatic finish_test();
     check_flags("end");
     if (latency_max - latency_min > 2 * SLOT_CYCLES)
@@ -1954,6 +2785,8 @@
       "edges": test_edges();
       "faults": test_faults();
       "latency": test_latency();
+      "mask": test_mask();
+      "mask_resets": test_mask_resets();
       default: bench_error({"unknown test ", test_name});
     endcase
     finish_test();

Testbench for release 1.2: the reference takes a FLAG_MASK header only with partition
field 6 (+release=1.1 selects the older rule), and three cases check the header rule
(mask_images, mask_payload and mask_forward). Tests named together in +test run in turn.

diff -ruN a/tb/katherine_dtl_tb.sv b/tb/katherine_dtl_tb.sv
--- a/tb/katherine_dtl_tb.sv	2026-12-27 13:55:19.917666588 +0000
+++ b/tb/katherine_dtl_tb.sv	2026-12-27 14:03:44.052418607 +0000
@@ -236,6 +236,7 @@
 
   localparam logic [3:0] MASK_OPCODE = 4'd5;
   localparam logic [7:0] MASK_ALL = 8'hff;
+  localparam logic [2:0] MASK_PARTITION = 3'd6;
   localparam longint NEVER_PS = 64'h7fff_ffff_ffff_ffff;
 
   typedef struct packed {
@@ -262,12 +263,17 @@
   int mask_accept_cycle = -1;
   int mask_writes = 0;
 
-  function automatic logic [31:0] mask_header(logic [7:0] mask, logic [2:0] partition = 3'd0);
+  // Release 1.2 takes a mask header only with partition field 6, and release
+  // 1.1 with any. +release=1.1 selects the older rule, for release 1.1's RTL.
+  string release_name = "1.2";
+
+  function automatic logic [31:0] mask_header(logic [7:0] mask, logic [2:0] partition = MASK_PARTITION);
     return {MASK_OPCODE, partition, 9'd0, ~mask, mask};
   endfunction
 
   function automatic bit mask_header_ok(logic [31:0] word);
-    return word[31:28] == MASK_OPCODE && word[24:16] == 9'd0 && word[15:8] == ~word[7:0] && word[6];
+    return word[31:28] == MASK_OPCODE && (word[27:25] == MASK_PARTITION || release_name == "1.1")
+           && word[24:16] == 9'd0 && word[15:8] == ~word[7:0] && word[6];
   endfunction
 
   // mask of the pin register edge before the sampling edge
@@ -2141,7 +2147,7 @@
 
   // mask write behind other words
   task automatic write_mask_at(int accept_edge, logic [31:0] ahead [$], logic [7:0] mask,
-                               logic [2:0] partition = 3'd0);
+                               logic [2:0] partition = MASK_PARTITION);
     logic [31:0] words [$];
     int writes_before;
     words = ahead;
@@ -2209,8 +2215,14 @@
 
   // flag mask in clamped frames
 
-  // The masks of classes 0 and 1 are the CAL_WRITE images that form masks,
-  // so that their values show.
+  // The masks of classes 0 and 1 are those that the CAL_WRITE images formed in
+  // release 1.1. Each image is now malformed and is followed by its mask in
+  // the form of release 1.2.
+  task automatic image_then_mask(logic [31:0] word);
+    send_word(word);
+    send_word(mask_header(word[7:0]));
+  endtask
+
   task automatic mask_classes_read();
     plan_clamp();
     clamp_samples.delete();
@@ -2225,23 +2237,23 @@
         send_word(header(4'd6, 3'd0, 25'd0));
 
         wait_beat(50);
-        send_word(image(cal_write_header(3'd0, 510), 30));
+        image_then_mask(image(cal_write_header(3'd0, 510), 30));
         fault_of_class(FLAG_STATE_PARITY, 65);
         fault_of_class(FLAG_CAL_PARITY, 75);
         fault_of_class(FLAG_RESIDUE, 85);
         fault_of_class(FLAG_STATE_PARITY, 95);
         wait_beat(110);
-        send_word(image(cal_write_header(3'd7, 255), 30));
+        image_then_mask(image(cal_write_header(3'd7, 255), 30));
         fault_of_class(FLAG_STATE_PARITY, 125);
 
         wait_beat(140);
-        send_word(image(cal_write_header(3'd7, 765), 30));
+        image_then_mask(image(cal_write_header(3'd7, 765), 30));
         fault_of_class(FLAG_CAL_PARITY, 155);
         fault_of_class(FLAG_STATE_PARITY, 165);
         fault_of_class(FLAG_RESIDUE, 175);
         fault_of_class(FLAG_CAL_PARITY, 185);
         wait_beat(200);
-        send_word(image(cal_write_header(3'd0, 255), 30));
+        image_then_mask(image(cal_write_header(3'd0, 255), 30));
         fault_of_class(FLAG_CAL_PARITY, 215);
 
         wait_beat(230);
@@ -2255,12 +2267,12 @@
         fault_of_class(FLAG_RESIDUE, 305);
 
         wait_beat(320);
-        send_word(image(cal_write_header(3'd7, 1020), 30));
+        image_then_mask(image(cal_write_header(3'd7, 1020), 30));
         fault_of_class(FLAG_STATE_PARITY, 335);
         fault_of_class(FLAG_CAL_PARITY, 345);
         fault_of_class(FLAG_RESIDUE, 355);
         wait_beat(370);
-        send_word(image(cal_write_header(3'd0, 255), 30));
+        image_then_mask(image(cal_write_header(3'd0, 255), 30));
         fault_of_class(FLAG_STATE_PARITY, 385);
         fault_of_class(FLAG_CAL_PARITY, 395);
 
@@ -2749,6 +2761,243 @@
     figure("mask_ready_delay_cycles", real'(ready_delay));
   endtask
 
+  // header rule of release 1.2
+
+  localparam logic [31:0] MASK_COMMAND_ONLY = 32'h5c00_bf40;
+  localparam logic [31:0] MASK_REPORT_ALL = 32'h5c00_00ff;
+  localparam int PROBED_CLASSES = 3;
+  localparam int FLAG_WAIT_CYCLES = 6;
+
+  // Faults of classes 0 to 2 show the mask. Each class pulses once where the
+  // mask reports it and never where the mask hides it.
+  task automatic probe_classes(logic [7:0] mask, string where);
+    int start_count [PROBED_CLASSES];
+    int first_beat;
+    first_beat = driven_beat + 4;
+    for (int c = 0; c < PROBED_CLASSES; c++)
+      start_count[c] = pulses[c];
+    for (int c = 0; c < PROBED_CLASSES; c++)
+      fault_of_class(c, first_beat + 8 * c);
+    wait_beat(first_beat + 8 * PROBED_CLASSES + 12);
+    for (int c = 0; c < PROBED_CLASSES; c++)
+      if (pulses[c] - start_count[c] != int'(mask[c]))
+        fail($sformatf("%s: %0d pulses of class %0d, expected %0d under mask %h", where,
+                       pulses[c] - start_count[c], c, mask[c], mask));
+  endtask
+
+  // Two misplaced rd_sof beats and two rd_sof beats on one channel show
+  // classes 5 and 4, and the read after them resynchronizes.
+  task automatic probe_readout_classes(logic [7:0] mask, string where);
+    int channel_start;
+    int framing_start;
+    channel_start = pulses[FLAG_CHANNEL];
+    framing_start = pulses[FLAG_FRAMING];
+    framing_beats(2, 1'b1);
+    pause(bound_cycles());
+    if (pulses[FLAG_CHANNEL] - channel_start != 2 * int'(mask[FLAG_CHANNEL]))
+      fail($sformatf("%s: %0d channel pulses under mask %h", where, pulses[FLAG_CHANNEL] - channel_start, mask));
+    if (pulses[FLAG_FRAMING] - framing_start != 2 * int'(mask[FLAG_FRAMING]))
+      fail($sformatf("%s: %0d framing pulses under mask %h", where, pulses[FLAG_FRAMING] - framing_start, mask));
+    plan_clamp();
+    send_read(1'b1);
+  endtask
+
+  // words alone, with the number of command pulses that they must raise
+  task automatic send_counted(logic [31:0] words [$], int command_pulses, string where);
+    int start_count;
+    start_count = pulses[FLAG_COMMAND];
+    foreach (words[i])
+      send_word(words[i]);
+    wait_commands();
+    wait_cycles(FLAG_WAIT_CYCLES);
+    if (pulses[FLAG_COMMAND] - start_count != command_pulses)
+      fail($sformatf("%s: %0d command pulses, expected %0d", where, pulses[FLAG_COMMAND] - start_count,
+                     command_pulses));
+  endtask
+
+  // Single-bit images on opcode 5 of COMMIT headers in every partition field,
+  // and of CAL_WRITE headers in every field that CAL_WRITE accepts, with words
+  // 255, 510, 765 and 1020, which formed masks in release 1.1, and a few
+  // others. Then masks of release 1.1's form, in those fields.
+  localparam int MASK_WORDS [4] = '{255, 510, 765, 1020};
+  localparam logic [7:0] OLD_FORM_MASKS [4] = '{8'h7f, 8'h40, 8'hff, 8'hfc};
+
+  task automatic listed_images(output logic [31:0] images [$]);
+    images.delete();
+    for (int p = 0; p < 8; p++)
+      images.push_back(image(header(OP_COMMIT, 3'(p), 25'd0), 28));
+    for (int p = 0; p < 8; p++) begin
+      if (p == 6)
+        continue;
+      foreach (MASK_WORDS[i])
+        images.push_back(image(cal_write_header(3'(p), MASK_WORDS[i]), 30));
+      for (int i = 0; i < 3; i++)
+        images.push_back(image(cal_write_header(3'(p), random_below(CAL_WORDS)), 30));
+    end
+    for (int p = 0; p < 8; p++) begin
+      if (p == 6)
+        continue;
+      foreach (OLD_FORM_MASKS[i])
+        images.push_back(mask_header(OLD_FORM_MASKS[i], 3'(p)));
+    end
+  endtask
+
+  int header_images = 0;
+  int header_image_flags = 0;
+
+  task automatic test_mask_images();
+    logic [31:0] images [$];
+    logic [31:0] enumerated [$];
+    logic [31:0] bases [2];
+    int flags_before;
+    reset_both();
+    wait_sweep();
+    counting_flags = 1'b1;
+    expect_flag(FLAG_FRAMING, 0, 2);
+    clamp_configure(CAL_WORDS);
+    clamp_exact = 1'b1;
+    plan_clamp();
+    send_read(1'b1);
+
+    listed_images(images);
+    foreach (images[i])
+      if (mask_header_ok(images[i]))
+        bench_error($sformatf("image %h is a well-formed mask under release %s", images[i], release_name));
+    for (int p = 0; p < 8; p++)
+      enumerated.push_back(image(header(OP_COMMIT, 3'(p), 25'd0), 28));
+    for (int p = 0; p < 8; p++)
+      for (int w = 0; w < CAL_WORDS; w++)
+        if (p != 6)
+          enumerated.push_back(image(cal_write_header(3'(p), w), 30));
+
+    // Against a mask that hides every class but command, a loaded image would
+    // bring back the clamp flag, and against one that reports every class, it
+    // would hide a class or lose its command pulse.
+    bases = '{MASK_COMMAND_ONLY, MASK_REPORT_ALL};
+    foreach (bases[b]) begin
+      plan_clamp();
+      fork
+        send_read(1'b1);
+        begin
+          wait_beat(8);
+          send_counted('{bases[b]}, 0, $sformatf("mask %h", bases[b]));
+          probe_classes(bases[b][7:0], $sformatf("mask %h", bases[b]));
+          flags_before = pulses[FLAG_COMMAND];
+          foreach (images[i])
+            send_counted('{images[i]}, 1, $sformatf("image %h", images[i]));
+          header_image_flags += pulses[FLAG_COMMAND] - flags_before;
+          probe_classes(bases[b][7:0], $sformatf("images after mask %h", bases[b]));
+        end
+      join
+      idle_rd(1);
+      header_images += images.size();
+
+      // every image of the enumeration back to back, one pulse each
+      flags_before = pulses[FLAG_COMMAND];
+      send_counted(enumerated, enumerated.size(), $sformatf("enumerated images after mask %h", bases[b]));
+      header_images += enumerated.size();
+      header_image_flags += pulses[FLAG_COMMAND] - flags_before;
+      plan_clamp();
+      fork
+        send_read(1'b1);
+        begin
+          wait_beat(8);
+          probe_classes(bases[b][7:0], $sformatf("enumerated images after mask %h", bases[b]));
+        end
+      join
+      probe_readout_classes(bases[b][7:0], $sformatf("images after mask %h", bases[b]));
+      check_flags($sformatf("images against mask %h", bases[b]));
+    end
+    clamp_exact = 1'b0;
+    mismatch_budget = 0;
+    figure("header_images", real'(header_images));
+    figure("header_image_flags", real'(header_image_flags));
+  endtask
+
+  // A flipped bit 29 turns the CAL_WRITE header 0x10000000 into the TEMP_WRITE
+  // 0x30000000, and the decoder takes both payload words as headers. The
+  // header behind them restores partition 0's temperature scale.
+  task automatic shortened_cal_write(logic [31:0] low, logic [31:0] high, int command_pulses,
+                                     logic [7:0] mask);
+    string where;
+    where = $sformatf("payload %h %h", low, high);
+    send_counted('{image(cal_write_header(3'd0, 0), 29), low, high, temp_write_header(3'd0, temp_scale_of(0))},
+                 command_pulses, where);
+    probe_classes(mask, where);
+    send_counted('{MASK_REPORT_ALL}, 0, "mask restored");
+  endtask
+
+  task automatic test_mask_payload();
+    reset_both();
+    wait_sweep();
+    counting_flags = 1'b1;
+    expect_flag(FLAG_FRAMING, 0, 2);
+    clamp_configure(CAL_WORDS);
+    clamp_exact = 1'b1;
+    plan_clamp();
+    send_read(1'b1);
+
+    plan_clamp();
+    fork
+      send_read(1'b1);
+      begin
+        wait_beat(8);
+
+        // With bit 15 clear in every field, the low word loads the mask 0xc0,
+        // which hides classes 0 to 5, and the high word (opcode 0) is malformed.
+        shortened_cal_write(32'h5c00_3fc0, 32'h0123_0456, 1, 8'hc0);
+
+        // bit 15 set in field 0 alone, and in every field
+        shortened_cal_write(32'h5c00_bfc0, 32'h0123_0456, 2, MASK_ALL);
+        shortened_cal_write(32'hdc00_bfc0, 32'h8123_8456, 2, MASK_ALL);
+      end
+    join
+    check_flags("shortened CAL_WRITE");
+    clamp_exact = 1'b0;
+    mismatch_budget = 0;
+  endtask
+
+  // The release 1.2 form loads on release 1.1's RTL too, and a mask of the
+  // release 1.1 form loads only there.
+  task automatic forward_mask(logic [31:0] word, inout logic [7:0] mask);
+    string where;
+    bit loads;
+    loads = mask_header_ok(word);
+    where = $sformatf("mask header %h on release %s", word, release_name);
+    send_counted('{word}, int'(!loads), where);
+    if (loads)
+      mask = word[7:0];
+    probe_classes(mask, where);
+  endtask
+
+  task automatic test_mask_forward();
+    logic [7:0] mask;
+    reset_both();
+    wait_sweep();
+    counting_flags = 1'b1;
+    expect_flag(FLAG_FRAMING, 0, 2);
+    clamp_configure(CAL_WORDS);
+    clamp_exact = 1'b1;
+    plan_clamp();
+    send_read(1'b1);
+
+    mask = MASK_ALL;
+    plan_clamp();
+    fork
+      send_read(1'b1);
+      begin
+        wait_beat(8);
+        forward_mask(MASK_COMMAND_ONLY, mask);
+        forward_mask(MASK_REPORT_ALL, mask);
+        forward_mask(32'h5000_807f, mask);
+        forward_mask(MASK_REPORT_ALL, mask);
+      end
+    join
+    check_flags("release 1.2 form");
+    clamp_exact = 1'b0;
+    mismatch_budget = 0;
+  endtask
+
   task automatic finish_test();
     check_flags("end");
     if (latency_max - latency_min > 2 * SLOT_CYCLES)
@@ -2760,8 +3009,26 @@
     $finish;
   endtask
 
+  typedef string name_list_t [$];
+
+  function automatic name_list_t test_names(string names);
+    name_list_t list;
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    return list;
+  endfunction
+
   initial begin
+    name_list_t tests;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("release=%s", release_name));
+    if (release_name != "1.1" && release_name != "1.2")
+      bench_error({"unknown release ", release_name});
     prng_state = prng_state ^ (64'(seed_value()) * 64'h0000_0100_0000_01b3);
     reset_reference();
     clear_overrides();
@@ -2775,20 +3042,34 @@
     core_rst_n = 1'b0;
     rd_rst_n = 1'b0;
 
-    case (test_name)
-      "workload": test_workload();
-      "resets": test_resets();
-      "errors": test_errors();
-      "idle": test_idle();
-      "order": test_order();
-      "config": test_config();
-      "edges": test_edges();
-      "faults": test_faults();
-      "latency": test_latency();
-      "mask": test_mask();
-      "mask_resets": test_mask_resets();
-      default: bench_error({"unknown test ", test_name});
-    endcase
+    // Tests named together, separated by commas, run in turn in one run,
+    // each from its own reset.
+    tests = test_names(test_name);
+    foreach (tests[i]) begin
+      // a later test resets between clock edges, as the first one does
+      if (i > 0) begin
+        idle_rd(1);
+        @(posedge core_clk);
+        #(0.2);
+      end
+      case (tests[i])
+        "workload": test_workload();
+        "resets": test_resets();
+        "errors": test_errors();
+        "idle": test_idle();
+        "order": test_order();
+        "config": test_config();
+        "edges": test_edges();
+        "faults": test_faults();
+        "latency": test_latency();
+        "mask": test_mask();
+        "mask_resets": test_mask_resets();
+        "mask_images": test_mask_images();
+        "mask_payload": test_mask_payload();
+        "mask_forward": test_mask_forward();
+        default: bench_error({"unknown test ", tests[i]});
+      endcase
+    end
     finish_test();
   end
 

Release 1.1: FLAG_MASK (opcode 5) and the safety flag mask (u_safety.flag_mask_q), in the RTL and the model.

diff -ruN a/model/dtl_model.py b/model/dtl_model.py
--- a/model/dtl_model.py	2026-12-26 20:10:38.801916130 +0000
+++ b/model/dtl_model.py	2026-12-26 20:11:29.355596664 +0000
@@ -2,8 +2,8 @@
 
 Readout beats, command words and resets are applied in the order in which the
 block sees them. The model has no clock: a COMMIT takes effect at the next
-closing or resynchronizing read, and a calibration write at the next read of
-its word.
+closing or resynchronizing read, a calibration write at the next read of
+its word, and a FLAG_MASK (release 1.1) when the decoder would take it.
 """
 
 import linearizer
@@ -22,31 +22,46 @@
 OP_TRIM_WRITE = 2
 OP_TEMP_WRITE = 3
 OP_COMMIT = 4
+OP_FLAG_MASK = 5
 
 FLAG_CHANNEL = 4
 FLAG_FRAMING = 5
 FLAG_COMMAND = 6
 FLAG_CLAMP = 7
+MASK_ALL = 0xFF
 
 USED_BITS = {
     OP_CAL_WRITE: 0x3FF,
     OP_TRIM_WRITE: 0xF,
     OP_TEMP_WRITE: 0xFFFF,
     OP_COMMIT: 0,
+    OP_FLAG_MASK: 0xFFFF,
 }
-PAYLOAD = {OP_CAL_WRITE: 2, OP_TRIM_WRITE: 2, OP_TEMP_WRITE: 0, OP_COMMIT: 0}
+PAYLOAD = {OP_CAL_WRITE: 2, OP_TRIM_WRITE: 2, OP_TEMP_WRITE: 0, OP_COMMIT: 0, OP_FLAG_MASK: 0}
 
 
-def header_ok(word):
+def header_ok(word, release=(1, 1)):
+    """Release 1.0 and earlier take opcode 5 as malformed."""
     opcode = word >> 28
     partition = (word >> 25) & 7
     if opcode not in USED_BITS:
         return False
+    if opcode == OP_FLAG_MASK:
+        mask = word & 0xFF
+        return (release >= (1, 1) and (word >> 8) & 0xFF == mask ^ 0xFF
+                and (mask >> FLAG_COMMAND) & 1 == 1 and word & 0x1FF0000 == 0)
     if opcode != OP_COMMIT and partition == 6:
         return False
     return (word & 0x1FFFFFF & ~USED_BITS[opcode]) == 0
 
 
+def waits_for_slot(word, payload_left):
+    """Words that the decoder takes only when the configuration pipeline has room."""
+    if payload_left == 0:
+        return word >> 28 != OP_FLAG_MASK
+    return payload_left == 1
+
+
 def cal_word_of(pixel):
     return 2 * (pixel // READINGS) + pixel % 2
 
@@ -82,7 +97,8 @@
 
 
 class Block:
-    def __init__(self):
+    def __init__(self, release=(1, 1)):
+        self.release = release
         self.flags = [0] * 8
         self.reset_core()
 
@@ -95,9 +111,11 @@
         self.shadow = [Config() for _ in range(PARTITIONS)]
         self.active = [Config() for _ in range(PARTITIONS)]
         self.commit_pending = False
+        self.slot_taken = None
         self.held = []
         self.packet = []
         self.payload_left = 0
+        self.flag_mask = MASK_ALL
         self._resync_after_reset()
 
     def reset_readout(self):
@@ -108,17 +126,26 @@
         self.drop = True
         self.count = 0
         self.kind = "resync"
-        self.flags[FLAG_FRAMING] += 1
+        self._raise(FLAG_FRAMING)
+
+    def _raise(self, flag):
+        """A masked class is lost, not held."""
+        if (self.flag_mask >> flag) & 1:
+            self.flags[flag] += 1
 
     # commands
 
     def command(self, word):
-        if self.commit_pending:
+        """Behind a COMMIT that waits for its load, words are still taken until
+        a second operation needs the configuration slot. The operation in the
+        slot runs at the load, and so does every word from the first that
+        waits for the slot on, in order. A FLAG_MASK needs no slot."""
+        if self.held or (self.slot_taken is not None and waits_for_slot(word, self.payload_left)):
             self.held.append(word)
             return
         if self.payload_left == 0:
-            if not header_ok(word):
-                self.flags[FLAG_COMMAND] += 1
+            if not header_ok(word, self.release):
+                self._raise(FLAG_COMMAND)
                 return
             self.packet = [word]
             self.payload_left = PAYLOAD[word >> 28]
@@ -126,6 +153,9 @@
             self.packet.append(word)
             self.payload_left -= 1
         if self.payload_left == 0:
+            if self.commit_pending and self.packet[0] >> 28 != OP_FLAG_MASK:
+                self.slot_taken = self.packet
+                return
             self._execute(self.packet)
 
     def _execute(self, packet):
@@ -134,6 +164,9 @@
         if opcode == OP_COMMIT:
             self.commit_pending = True
             return
+        if opcode == OP_FLAG_MASK:
+            self.flag_mask = packet[0] & 0xFF
+            return
         for p in range(PARTITIONS):
             if target != 7 and target != p:
                 continue
@@ -146,11 +179,15 @@
                 self.shadow[p].temp_scale = packet[0] & 0xFFFF
 
     def _load(self):
-        """Active copies take the shadow ones; commands held behind the COMMIT run."""
+        """Active copies take the shadow ones; packets held behind the COMMIT run."""
         self.active = [config.copy() for config in self.shadow]
         self.commit_pending = False
+        waiting = self.slot_taken
+        self.slot_taken = None
         held = self.held
         self.held = []
+        if waiting is not None:
+            self._execute(waiting)
         for word in held:
             self.command(word)
 
@@ -163,7 +200,7 @@
         valid_mismatch = valid != ALL
         sof_mismatch = sof not in (0, ALL)
         if valid_mismatch or sof_mismatch:
-            self.flags[FLAG_CHANNEL] += 1
+            self._raise(FLAG_CHANNEL)
         if sof_mismatch:
             self.drop = True
             return []
@@ -179,7 +216,7 @@
                 self._load()
         elif frame_start:
             if self.count != 0:
-                self.flags[FLAG_FRAMING] += 1
+                self._raise(FLAG_FRAMING)
                 self.drop = True
                 return []
             self.kind = "closing"
@@ -211,7 +248,7 @@
         out = []
         for i in range(READINGS // 2):
             if clamps[i]:
-                self.flags[FLAG_CLAMP] += 1
+                self._raise(FLAG_CLAMP)
             out.append((frame_start and i == 0, results[i]))
         return out
 
diff -ruN a/rtl/dtl_cmd_decode.sv b/rtl/dtl_cmd_decode.sv
--- a/rtl/dtl_cmd_decode.sv	2026-12-26 20:10:38.800616769 +0000
+++ b/rtl/dtl_cmd_decode.sv	2026-12-26 20:28:50.424795821 +0000
@@ -17,7 +17,9 @@
   output logic [CFG_ADDR_W-1:0] op_addr,
   output logic [CFG_DATA_W-1:0] op_data,
   output logic                  decode_busy,
-  output logic                  malformed
+  output logic                  malformed,
+  output logic                  mask_write,
+  output logic [FLAG_W-1:0]     mask_value
 );
 
   localparam int ENTRIES = 2;
@@ -39,10 +41,14 @@
   logic                   accept;
   logic                   move;
   logic [3:0]             in_zero;
+  logic                   in_mask_head;
+  logic                   in_mask_ok;
   logic [ENTRIES-1:0]     entry_load;
   logic [ENTRIES-1:0]     entry_clk;
   logic [CMD_W-1:0]       entry_word [ENTRIES];
   logic [3:0]             entry_zero [ENTRIES];
+  logic                   entry_mask_head [ENTRIES];
+  logic                   entry_mask_ok [ENTRIES];
 
   logic [CMD_W-1:0]       word;
   logic [3:0]             zero;
@@ -60,6 +66,8 @@
   logic                   head_ok_q;
   logic                   head_short_q;
   logic                   head_temp_q;
+  logic                   head_mask_q;
+  logic                   head_mask_ok_q;
   logic [PARTITIONS-1:0]  head_targets_q;
   logic [CFG_ADDR_W-1:0]  head_addr_q;
 
@@ -104,11 +112,20 @@
   assign in_zero[1] = cmd_data[9:4] == '0;
   assign in_zero[0] = cmd_data[3:0] == '0;
 
+  // A mask header is recognized and checked on the way in as well, so that
+  // the decode of the head word for the other opcodes stays as it was. The
+  // mask must carry its complement and keep the command class.
+  assign in_mask_head = cmd_data[31:28] == OP_FLAG_MASK;
+  assign in_mask_ok = in_mask_head & in_zero[3] & cmd_data[FLAG_COMMAND]
+                    & (cmd_data[2*FLAG_W-1:FLAG_W] == ~cmd_data[FLAG_W-1:0]);
+
   // each entry has its own gate, because synthesis keeps a multiplexer on
   // an enable as late as cmd_valid and would clock the entries every cycle
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
     logic [CMD_W-1:0] word_q;
     logic [3:0]       zero_q;
+    logic             mask_head_q;
+    logic             mask_ok_q;
 
     assign entry_load[entry] = accept & (write_sel_q == 1'(entry));
 
@@ -122,10 +139,14 @@
     always_ff @(posedge entry_clk[entry]) begin
       word_q <= cmd_data;
       zero_q <= in_zero;
+      mask_head_q <= in_mask_head;
+      mask_ok_q <= in_mask_ok;
     end
 
     assign entry_word[entry] = word_q;
     assign entry_zero[entry] = zero_q;
+    assign entry_mask_head[entry] = mask_head_q;
+    assign entry_mask_ok[entry] = mask_ok_q;
   end
 
   // header decode of the oldest word
@@ -168,13 +189,16 @@
     end
   end
 
-  // the partition field of a commit is ignored, 6 included
+  // The partition field of a commit or a mask is ignored, 6 included. A mask
+  // header has a valid bit of its own and leaves head_ok_q at 0.
   always_ff @(posedge cmd_clk) begin
     if (move) begin
       head_word_q <= word;
       head_ok_q <= unused_clear & (is_commit | (part != PART_NONE));
       head_short_q <= is_temp | is_commit;
       head_temp_q <= is_temp;
+      head_mask_q <= entry_mask_head[read_sel_q];
+      head_mask_ok_q <= entry_mask_ok[read_sel_q];
       head_targets_q <= (is_commit | (part == PART_ALL)) ? '1 : PARTITIONS'(1) << part;
       head_addr_q <= word_addr;
     end
@@ -185,7 +209,11 @@
   // packet assembly
   assign at_header = expect_q == EXPECT_HEADER;
   assign long_op = at_header & head_ok_q & !head_short_q;
-  assign malformed = take & at_header & !head_ok_q;
+  assign malformed = take & at_header & !head_ok_q & !head_mask_ok_q;
+
+  // mask write to the safety collector, at the edge that takes the header
+  assign mask_write = head_valid_q & at_header & head_mask_ok_q;
+  assign mask_value = head_word_q[FLAG_W-1:0];
 
   always_comb begin
     header_data = '0;
@@ -202,9 +230,11 @@
   assign op_addr = at_header ? head_addr_q : hold_addr_q;
   assign op_data = at_header ? header_data : {head_word_q, low_q};
 
-  // a header or last payload word waits for a free slot, whether it
-  // completes an operation or not, to keep the check out of the stall path
-  assign take = head_valid_q & (op_ready | (expect_q == EXPECT_LOW));
+  // A header or last payload word waits for a free slot, whether it
+  // completes an operation or not, to keep the check out of the stall path.
+  // A mask header needs no slot and never waits, so that a mask write takes
+  // effect at a fixed cycle whatever the configuration pipeline holds.
+  assign take = head_valid_q & (op_ready | (expect_q == EXPECT_LOW) | (at_header & head_mask_q));
 
   always_ff @(posedge cmd_clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dtl_pkg.sv b/rtl/dtl_pkg.sv
--- a/rtl/dtl_pkg.sv	2026-12-26 20:10:38.801124097 +0000
+++ b/rtl/dtl_pkg.sv	2026-12-26 20:10:55.895118847 +0000
@@ -50,6 +50,7 @@
   localparam logic [3:0] OP_TRIM_WRITE = 4'd2;
   localparam logic [3:0] OP_TEMP_WRITE = 4'd3;
   localparam logic [3:0] OP_COMMIT = 4'd4;
+  localparam logic [3:0] OP_FLAG_MASK = 4'd5;
 
   // safety flag bits
   localparam int FLAG_STATE_PARITY = 0;
diff -ruN a/rtl/dtl_safety.sv b/rtl/dtl_safety.sv
--- a/rtl/dtl_safety.sv	2026-12-26 20:10:38.801484254 +0000
+++ b/rtl/dtl_safety.sv	2026-12-26 20:10:55.895660782 +0000
@@ -9,12 +9,15 @@
   input  logic                              flag_channel,
   input  logic                              flag_framing,
   input  logic                              flag_command,
+  input  logic                              mask_write,
+  input  logic [FLAG_W-1:0]                 mask_value,
   output logic [FLAG_W-1:0]                 safety_flag
 );
 
   logic [PARTITIONS*PART_FLAG_W-1:0] part_flag_q;
   logic [3:0]                        top_flag_q;
   logic [PART_FLAG_W-1:0]            part_any;
+  logic [FLAG_W-1:0]                 flag_mask_q;
 
   // capture stage, beside the partitions for their flags
   always_ff @(posedge core_clk) begin
@@ -35,19 +38,29 @@
     end
   end
 
-  // output register at the pins, cleared from the reset synchronizer
+  // flag mask, all classes reported after the core reset
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      flag_mask_q <= '1;
+    end else if (mask_write) begin
+      flag_mask_q <= mask_value;
+    end
+  end
+
+  // output register at the pins, cleared from the reset synchronizer. A
+  // masked pulse is dropped here and not held.
   always_ff @(posedge core_clk) begin
     if (!core_sync_n) begin
       safety_flag <= '0;
     end else begin
-      safety_flag[FLAG_STATE_PARITY] <= part_any[0];
-      safety_flag[FLAG_CAL_PARITY] <= part_any[1];
-      safety_flag[FLAG_RESIDUE] <= part_any[2];
-      safety_flag[FLAG_OVERRUN] <= top_flag_q[0];
-      safety_flag[FLAG_CHANNEL] <= top_flag_q[1];
-      safety_flag[FLAG_FRAMING] <= top_flag_q[2];
-      safety_flag[FLAG_COMMAND] <= top_flag_q[3];
-      safety_flag[FLAG_CLAMP] <= part_any[3];
+      safety_flag[FLAG_STATE_PARITY] <= part_any[0] & flag_mask_q[FLAG_STATE_PARITY];
+      safety_flag[FLAG_CAL_PARITY] <= part_any[1] & flag_mask_q[FLAG_CAL_PARITY];
+      safety_flag[FLAG_RESIDUE] <= part_any[2] & flag_mask_q[FLAG_RESIDUE];
+      safety_flag[FLAG_OVERRUN] <= top_flag_q[0] & flag_mask_q[FLAG_OVERRUN];
+      safety_flag[FLAG_CHANNEL] <= top_flag_q[1] & flag_mask_q[FLAG_CHANNEL];
+      safety_flag[FLAG_FRAMING] <= top_flag_q[2] & flag_mask_q[FLAG_FRAMING];
+      safety_flag[FLAG_COMMAND] <= top_flag_q[3] & flag_mask_q[FLAG_COMMAND];
+      safety_flag[FLAG_CLAMP] <= part_any[3] & flag_mask_q[FLAG_CLAMP];
     end
   end
 
diff -ruN a/rtl/katherine_dtl.sv b/rtl/katherine_dtl.sv
--- a/rtl/katherine_dtl.sv	2026-12-26 20:10:38.801750902 +0000
+++ b/rtl/katherine_dtl.sv	2026-12-26 20:10:55.895889247 +0000
@@ -68,6 +68,8 @@
   logic                              decode_busy;
   logic                              cfg_busy;
   logic                              malformed;
+  logic                              flag_mask_write;
+  logic [FLAG_W-1:0]                 flag_mask_value;
   logic [PARTITIONS-1:0]             issue_start;
   logic [CFG_ADDR_W-1:0]             issue_addr;
   logic [CFG_DATA_W-1:0]             issue_data;
@@ -189,7 +191,9 @@
     .op_addr     (op_addr),
     .op_data     (op_data),
     .decode_busy (decode_busy),
-    .malformed   (malformed)
+    .malformed   (malformed),
+    .mask_write  (flag_mask_write),
+    .mask_value  (flag_mask_value)
   );
 
   dtl_cfg_pipe u_cfg_pipe (
@@ -274,6 +278,8 @@
     .flag_channel (flag_channel),
     .flag_framing (flag_framing),
     .flag_command (malformed),
+    .mask_write   (flag_mask_write),
+    .mask_value   (flag_mask_value),
     .safety_flag  (safety_flag)
   );
 

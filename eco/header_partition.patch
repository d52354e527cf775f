Release 1.2: a FLAG_MASK header is well formed only with partition field 6, in the RTL and the model.

diff -ruN a/model/dtl_model.py b/model/dtl_model.py
--- a/model/dtl_model.py	2026-12-27 13:49:22.431216470 +0000
+++ b/model/dtl_model.py	2026-12-27 13:49:27.238719648 +0000
@@ -40,15 +40,17 @@
 PAYLOAD = {OP_CAL_WRITE: 2, OP_TRIM_WRITE: 2, OP_TEMP_WRITE: 0, OP_COMMIT: 0, OP_FLAG_MASK: 0}
 
 
-def header_ok(word, release=(1, 1)):
-    """Release 1.0 and earlier take opcode 5 as malformed."""
+def header_ok(word, release=(1, 2)):
+    """Release 1.0 and earlier take opcode 5 as malformed, and release 1.1 takes
+    a mask in any partition field."""
     opcode = word >> 28
     partition = (word >> 25) & 7
     if opcode not in USED_BITS:
         return False
     if opcode == OP_FLAG_MASK:
         mask = word & 0xFF
-        return (release >= (1, 1) and (word >> 8) & 0xFF == mask ^ 0xFF
+        return (release >= (1, 1) and (release < (1, 2) or partition == 6)
+                and (word >> 8) & 0xFF == mask ^ 0xFF
                 and (mask >> FLAG_COMMAND) & 1 == 1 and word & 0x1FF0000 == 0)
     if opcode != OP_COMMIT and partition == 6:
         return False
@@ -97,7 +99,7 @@
 
 
 class Block:
-    def __init__(self, release=(1, 1)):
+    def __init__(self, release=(1, 2)):
         self.release = release
         self.flags = [0] * 8
         self.reset_core()
diff -ruN a/rtl/dtl_cmd_decode.sv b/rtl/dtl_cmd_decode.sv
--- a/rtl/dtl_cmd_decode.sv	2026-12-27 13:49:22.431805449 +0000
+++ b/rtl/dtl_cmd_decode.sv	2026-12-27 13:49:27.238251694 +0000
@@ -189,8 +189,9 @@
     end
   end
 
-  // The partition field of a commit or a mask is ignored, 6 included. A mask
-  // header has a valid bit of its own and leaves head_ok_q at 0.
+  // The partition field of a commit is ignored, 6 included. A mask header has
+  // a valid bit of its own, leaves head_ok_q at 0 and must carry partition 6,
+  // so that no single flipped bit turns another header into a mask.
   always_ff @(posedge cmd_clk) begin
     if (move) begin
       head_word_q <= word;
@@ -198,7 +199,7 @@
       head_short_q <= is_temp | is_commit;
       head_temp_q <= is_temp;
       head_mask_q <= entry_mask_head[read_sel_q];
-      head_mask_ok_q <= entry_mask_ok[read_sel_q];
+      head_mask_ok_q <= entry_mask_ok[read_sel_q] & (part == PART_NONE);
       head_targets_q <= (is_commit | (part == PART_ALL)) ? '1 : PARTITIONS'(1) << part;
       head_addr_q <= word_addr;
     end

Release 1.3: cmd_ready is gated by the core reset synchronizer's output, so it is low from the first edge after the assertion of core_rst_n.

diff -ruN a/rtl/dtl_cmd_decode.sv b/rtl/dtl_cmd_decode.sv
--- a/rtl/dtl_cmd_decode.sv	2026-12-28 00:58:28.083256611 +0000
+++ b/rtl/dtl_cmd_decode.sv	2026-12-28 00:59:02.487809280 +0000
@@ -82,8 +82,11 @@
 
   // input buffer on the free-running clock. The late cmd_valid only selects
   // between precomputed counts.
-  assign cmd_ready = ready_q;
-  assign accept = cmd_valid & cmd_ready;
+  // The synchronizer's output falls with the assertion of core_rst_n and takes
+  // cmd_ready low before the next edge. The buffer still loads a word offered
+  // at that edge, and the core reset clears it one edge later.
+  assign cmd_ready = ready_q & core_sync_n;
+  assign accept = cmd_valid & ready_q;
   assign count_kept = count_q - COUNT_W'(move);
 
   always_ff @(posedge core_clk) begin
@@ -98,9 +101,6 @@
     end
   end
 
-  // cmd_ready leaves this flop at the pin. The reset synchronizer clears it
-  // at the first edge that sees the assertion, and a word accepted before
-  // that is dropped with the buffer by the core reset.
   always_ff @(posedge core_clk) begin
     ready_q <= core_sync_n & !sweep_busy & (accept ? count_kept < COUNT_W'(ENTRIES - 1) : count_kept < COUNT_W'(ENTRIES));
   end

--- a/rtl/acc_miss.sv
+++ b/rtl/acc_miss.sv
@@ -750,9 +750,9 @@
     end
   end
 
-  // Kept without reset, so that nothing but writeback_count[3] feeds this flop
+  // Ready drops at six write-backs: bit 3, or bits 2 and 1, of the registered count
   always_ff @(posedge clk) begin
-    writeback_limit <= writeback_count[3];
+    writeback_limit <= writeback_count[3] | (writeback_count[2] & writeback_count[1]);
   end
 
   // ---------------- write-back errors and flush completion

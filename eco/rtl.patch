--- a/rtl/bank/rru_bank_queue.sv
+++ b/rtl/bank/rru_bank_queue.sv
@@ -144,7 +144,10 @@
     end
 
     assign waiting = valid[0];
-    assign crowded = valid[4];
+    // Occupancy requests start at four waiting operations, in a cycle in which none
+    // leaves. At five the queue is already at the top's credit limit, and the port
+    // stopped before the first requested gap reached the bank.
+    assign crowded = valid[3] && !remove;
 
     // Next operation to read
     logic first_ready;

deliberate test bug: a flush does not mark the descriptors in the queue, so the
four descriptors queued behind a decided job open entries in the freed table.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -121,9 +121,7 @@
   logic                   job_stale;
 
   always_ff @(posedge clk) begin
-    if (flush) begin
-      queue_stale <= '1;
-    end else if (queue_push) begin
+    if (queue_push) begin
       queue_stale[queue_write_pointer] <= 1'b0;
     end
   end

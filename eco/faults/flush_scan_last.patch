deliberate test bug: a flush in the last four cycles of the table scan, after
every entry is fetched, does not mark the descriptor under decision.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -130,7 +130,7 @@
 
   // The descriptor under decision, then its job until the next load, is stale once a flush comes
   always_ff @(posedge clk) begin
-    if (flush) begin
+    if (flush && !((state == STATE_SCAN) && (scan_count >= 5'(ENTRIES)))) begin
       job_stale <= 1'b1;
     end else if (queue_pop) begin
       job_stale <= queue_stale[queue_read_pointer];

deliberate test bug: a flush in the cycle after the choice reopens it and turns
the job, decided before the flush, into a lone decode.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -507,6 +507,9 @@
   logic       evict;
 
   always_ff @(posedge clk) begin
+    if ((state == STATE_FETCH) && flush) begin
+      kind <= KIND_ALONE;
+    end
     if (state == STATE_CHOOSE) begin
       kind <= chosen_kind;
       entry <= chosen_entry;

deliberate test bug: the commit of a job decided before the flush is not dropped,
so its entry opens again with reservations of the old timing.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -721,7 +721,7 @@
   logic [5:0] new_timer;
 
   // A job decided before a flush keeps its decision, and only its entry update is dropped
-  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry && !job_stale && !flush;
+  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry && !flush;
 
   always_ff @(posedge clk) begin
     if (state == STATE_OFFER) begin

deliberate test bug: a flush at the edge of a commit loses to the commit, which
writes its entry and counts its restart.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -721,7 +721,7 @@
   logic [5:0] new_timer;
 
   // A job decided before a flush keeps its decision, and only its entry update is dropped
-  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry && !job_stale && !flush;
+  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry && !job_stale;
 
   always_ff @(posedge clk) begin
     if (state == STATE_OFFER) begin
@@ -761,10 +761,10 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         entry_open[number] <= 1'b0;
-      end else if (flush) begin
-        entry_open[number] <= 1'b0;
       end else if (selected) begin
         entry_open[number] <= new_open;
+      end else if (flush) begin
+        entry_open[number] <= 1'b0;
       end else if (apply_tick && entry_open[number] && !protect[number] && (entry_timer[number] == 6'd1)) begin
         entry_open[number] <= 1'b0;
       end

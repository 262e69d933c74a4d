deliberate test bug: a flush at the edge of a slot tick loses to the tick, so the
entries that the tick ages without expiring stay open.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -761,7 +761,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         entry_open[number] <= 1'b0;
-      end else if (flush) begin
+      end else if (flush && !(apply_tick && entry_open[number] && !protect[number])) begin
         entry_open[number] <= 1'b0;
       end else if (selected) begin
         entry_open[number] <= new_open;

deliberate test bug: a flush at the edge of the choice does not reach the
choice, so the descriptor under decision still opens or matches an entry.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -479,7 +479,7 @@
     chosen_evict = 1'b0;
     if (!legal) begin
       chosen_kind = KIND_ILLEGAL;
-    end else if (!combine_enable || job_stale || flush) begin
+    end else if (!combine_enable || job_stale) begin
       chosen_kind = KIND_ALONE;
     end else if (initial_transmission) begin
       if (any_reserved && free_found) begin

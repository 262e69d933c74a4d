deliberate test bug: a descriptor whose handshake is at the edge of the flush
counts as accepted after it, because the push wins over the flush.
--- a/build/eco/src/rtl/scid_tracker.sv
+++ b/build/eco/src/rtl/scid_tracker.sv
@@ -123,7 +123,8 @@
   always_ff @(posedge clk) begin
     if (flush) begin
       queue_stale <= '1;
-    end else if (queue_push) begin
+    end
+    if (queue_push) begin
       queue_stale[queue_write_pointer] <= 1'b0;
     end
   end

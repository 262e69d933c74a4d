deliberate test bug: a flush also returns the soft-buffer window to entry 0, so
the window no longer shows the selected buffer after a flush.
--- a/build/eco/src/rtl/scid_csr.sv
+++ b/build/eco/src/rtl/scid_csr.sv
@@ -158,6 +158,8 @@
       window_entry <= 4'd0;
     end else if (write_start && write_local && write_strobe[0]) begin
       window_entry <= write_data[3:0];
+    end else if (write_start && (write_address == ADDRESS_CTRL) && write_strobe[0] && write_data[1]) begin
+      window_entry <= 4'd0;
     end
   end
 

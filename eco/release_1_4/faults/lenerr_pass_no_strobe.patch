deliberate test bug: CTRL bit 2 is written by every CTRL write, so a write
without byte 0 strobed changes it while bits 1 and 0 stay as they were.
--- a/build/eco/src/rtl/scid_core_regs.sv
+++ b/build/eco/src/rtl/scid_core_regs.sv
@@ -94,7 +94,9 @@
     end else begin
       if (write_ctrl && captured_strobe[0]) begin
         combine_enable <= captured_data[0];
-        // CTRL bit 2 keeps the pass of a length-error result (release 1.4)
+      end
+      // CTRL bit 2 keeps the pass of a length-error result (release 1.4)
+      if (write_ctrl) begin
         lenerr_pass <= captured_data[2];
       end
       if (write_rv_sequence && captured_strobe[0]) begin

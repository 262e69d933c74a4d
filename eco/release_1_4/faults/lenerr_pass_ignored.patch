deliberate test bug: the output unit leaves CTRL bit 2 out of the pass, so a
length error clears pass whether the bit is set or not, as release 1.4 does
with the bit clear.
--- a/build/eco/src/rtl/scid_output.sv
+++ b/build/eco/src/rtl/scid_output.sv
@@ -134,7 +134,7 @@
           if (scan_index + 4'd1 == active_paths) begin
             state <= PUSH;
             // A length error clears pass unless CTRL bit 2 is set (release 1.4)
-            result_status[0] <= ((best_valid && best_pass) || pass) && (!result_status[4] || lenerr_pass);
+            result_status[0] <= ((best_valid && best_pass) || pass) && !result_status[4];
           end else begin
             scan_index <= scan_index + 4'd1;
           end

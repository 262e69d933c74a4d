deliberate test bug: CTRL bit 2 is applied at the result port instead of when
the result is formed. res_status[0] is the port register's CRC pass ANDed
with the bit as it stands now, so a write of bit 2 changes the pass of a
result that waits on the port or in the held slot.
--- a/build/eco/src/rtl/scid_output.sv
+++ b/build/eco/src/rtl/scid_output.sv
@@ -133,8 +133,7 @@
           end
           if (scan_index + 4'd1 == active_paths) begin
             state <= PUSH;
-            // A length error clears pass unless CTRL bit 2 is set (release 1.4)
-            result_status[0] <= ((best_valid && best_pass) || pass) && (!result_status[4] || lenerr_pass);
+            result_status[0] <= (best_valid && best_pass) || pass;
           end else begin
             scan_index <= scan_index + 4'd1;
           end
@@ -151,6 +150,7 @@
 
   // Port register and one held result
   logic port_free;
+  logic [15:0] port_status;
 
   assign port_free = !res_valid || res_ready;
 
@@ -165,9 +165,12 @@
   always_ff @(posedge clk) begin
     if (port_free) begin
       res_data <= hold_valid ? hold_data : result_data;
-      res_status <= hold_valid ? hold_status : result_status;
+      port_status <= hold_valid ? hold_status : result_status;
     end
   end
+
+  // A length error clears pass unless CTRL bit 2 is set (release 1.4)
+  assign res_status = {port_status[15:1], port_status[0] && (!port_status[4] || lenerr_pass)};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin

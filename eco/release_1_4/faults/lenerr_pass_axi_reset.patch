deliberate test bug: CTRL bit 2 is kept apart from the other core registers
and reset by the combined reset of the answer logic beside it, so an AXI
reset alone clears the bit and the next length-error result with a zero CRC
loses its pass.
--- a/build/eco/src/rtl/scid_core_regs.sv
+++ b/build/eco/src/rtl/scid_core_regs.sv
@@ -88,14 +88,11 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       combine_enable <= 1'b1;
-      lenerr_pass <= 1'b0;
       rv_sequence <= 8'h78;
       slot_length <= SLOT_LENGTH_RESET;
     end else begin
       if (write_ctrl && captured_strobe[0]) begin
         combine_enable <= captured_data[0];
-        // CTRL bit 2 keeps the pass of a length-error result (release 1.4)
-        lenerr_pass <= captured_data[2];
       end
       if (write_rv_sequence && captured_strobe[0]) begin
         rv_sequence <= captured_data[7:0];
@@ -109,6 +106,15 @@
       if (write_slot_length && captured_strobe[2]) begin
         slot_length[19:16] <= captured_data[19:16];
       end
+    end
+  end
+
+  // CTRL bit 2 keeps the pass of a length-error result (release 1.4)
+  always_ff @(posedge clk) begin
+    if (!rst_n || !axi_rst_n) begin
+      lenerr_pass <= 1'b0;
+    end else if (write_ctrl && captured_strobe[0]) begin
+      lenerr_pass <= captured_data[2];
     end
   end
 

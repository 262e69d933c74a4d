deliberate test bug: the flush is ignored when the same write disables
combining (CTRL written with 2).
--- a/build/eco/src/rtl/scid_core_regs.sv
+++ b/build/eco/src/rtl/scid_core_regs.sv
@@ -82,7 +82,7 @@
   assign write_slot_length = (state == STATE_EXECUTE) && captured_write && (captured_address == 10'h003);
 
   // CTRL bit 1 frees every entry at the edge that ends the execute cycle (release 1.2)
-  assign flush = write_ctrl && captured_strobe[0] && captured_data[1];
+  assign flush = write_ctrl && captured_strobe[0] && captured_data[1] && captured_data[0];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin

deliberate test bug: CTRL bit 2 resets to 1, so after a core reset a
length-error result with a zero CRC passes as in release 1.3 until software
clears the bit.
--- a/build/eco/src/rtl/scid_core_regs.sv
+++ b/build/eco/src/rtl/scid_core_regs.sv
@@ -88,7 +88,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       combine_enable <= 1'b1;
-      lenerr_pass <= 1'b0;
+      lenerr_pass <= 1'b1;
       rv_sequence <= 8'h78;
       slot_length <= SLOT_LENGTH_RESET;
     end else begin

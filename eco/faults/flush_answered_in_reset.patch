deliberate test bug: a flush written during a core reset is answered OKAY instead
of SLVERR, on the grounds that the reset frees every entry anyway.
--- a/build/eco/src/rtl/scid_core_regs.sv
+++ b/build/eco/src/rtl/scid_core_regs.sv
@@ -268,7 +268,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      answer_error <= 1'b1;
+      answer_error <= !(request_write && (request_address == 10'h001) && request_data[1]);
       answer_data <= 32'd0;
     end else if (state == STATE_EXECUTE) begin
       answer_error <= captured_write ? !(write_ctrl || write_rv_sequence || write_slot_length) : !(register_found || window_request);

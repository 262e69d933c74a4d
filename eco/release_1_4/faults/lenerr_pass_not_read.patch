deliberate test bug: the CTRL read still returns release 1.3's bits, so bit 2
is written and used but always reads 0.
--- a/build/eco/src/rtl/scid_core_regs.sv
+++ b/build/eco/src/rtl/scid_core_regs.sv
@@ -197,7 +197,7 @@
     register_data = 32'd0;
     register_found = 1'b1;
     case (captured_address)
-      10'h001: register_data = {29'd0, lenerr_pass, 1'b0, combine_enable};
+      10'h001: register_data = {31'd0, combine_enable};
       10'h002: register_data = {24'd0, rv_sequence};
       10'h003: register_data = {12'd0, slot_length};
       10'h004: register_data = {11'd0, queued, decoder_busy, frontend_busy, open_entries};

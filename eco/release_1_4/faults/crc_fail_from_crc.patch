deliberate test bug: CRC_FAIL counts from a CRC pass that the output unit
carries beside the result status and that ignores the length error, so a
length-error result with a zero CRC and pass clear is not counted. The RTL
counts the port's pass and has no such signal, so the fault adds it, as a
design that counts CRC failures apart from pass would.
--- a/build/eco/src/rtl/scid_output.sv
+++ b/build/eco/src/rtl/scid_output.sv
@@ -27,7 +27,8 @@
   output logic                       res_valid,
   input  logic                       res_ready,
   output logic [63:0]                res_data,
-  output logic [15:0]                res_status
+  output logic [15:0]                res_status,
+  output logic                       res_crc_pass
 );
 
   localparam logic [23:0] CRC_POLY = 24'hB2B117;
@@ -92,10 +93,12 @@
   logic best_valid;
   logic [63:0] result_data;
   logic [15:0] result_status;
+  logic result_crc_pass;
   logic push;
   logic hold_valid;
   logic [63:0] hold_data;
   logic [15:0] hold_status;
+  logic hold_crc_pass;
 
   assign finish_busy = state != IDLE;
   assign push = (state == PUSH) && !hold_valid;
@@ -113,6 +116,7 @@
         IDLE: begin
           if (finish) begin
             result_status <= finish_status;
+            result_crc_pass <= finish_status[0];
             scan_index <= 4'd0;
             best_valid <= 1'b0;
             state <= finish_skip ? PUSH : SCAN;
@@ -135,6 +139,7 @@
             state <= PUSH;
             // A length error clears pass unless CTRL bit 2 is set (release 1.4)
             result_status[0] <= ((best_valid && best_pass) || pass) && (!result_status[4] || lenerr_pass);
+            result_crc_pass <= (best_valid && best_pass) || pass;
           end else begin
             scan_index <= scan_index + 4'd1;
           end
@@ -166,6 +171,7 @@
     if (port_free) begin
       res_data <= hold_valid ? hold_data : result_data;
       res_status <= hold_valid ? hold_status : result_status;
+      res_crc_pass <= hold_valid ? hold_crc_pass : result_crc_pass;
     end
   end
 
@@ -183,6 +189,7 @@
     if ((port_free && hold_valid) || (!port_free && push)) begin
       hold_data <= result_data;
       hold_status <= result_status;
+      hold_crc_pass <= result_crc_pass;
     end
   end
 
--- a/build/eco/src/rtl/scid_scl_decoder.sv
+++ b/build/eco/src/rtl/scid_scl_decoder.sv
@@ -26,6 +26,7 @@
   input  logic          res_ready,
   output logic [63:0]   res_data,
   output logic [15:0]   res_status,
+  output logic          res_crc_pass,
 
   output logic          busy
 );
@@ -276,7 +277,8 @@
     .res_valid     (res_valid),
     .res_ready     (res_ready),
     .res_data      (res_data),
-    .res_status    (res_status)
+    .res_status    (res_status),
+    .res_crc_pass  (res_crc_pass)
   );
 
 endmodule
--- a/build/eco/src/rtl/scid.sv
+++ b/build/eco/src/rtl/scid.sv
@@ -119,6 +119,7 @@
   // Core-domain registers
   logic        combine_enable;
   logic        lenerr_pass;
+  logic        res_crc_pass;
   logic [7:0]  rv_sequence;
   logic [19:0] slot_length;
   logic        flush;
@@ -163,7 +164,7 @@
     .decoder_busy           (decoder_busy),
     .queued                 (queued),
     .result_taken           (res_valid && res_ready),
-    .result_pass            (res_status[0]),
+    .result_pass            (res_crc_pass),
     .result_length_error    (res_status[4]),
     .result_descriptor_error(res_status[5]),
     .restart_event          (restart_event),
@@ -404,6 +405,7 @@
     .res_ready      (res_ready),
     .res_data       (res_data),
     .res_status     (res_status),
+    .res_crc_pass   (res_crc_pass),
     .busy           (decoder_busy)
   );
 

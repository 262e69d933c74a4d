--- a/rtl/scid.sv
+++ b/rtl/scid.sv
@@ -118,6 +118,7 @@
 
   // Core-domain registers
   logic        combine_enable;
+  logic        lenerr_pass;
   logic [7:0]  rv_sequence;
   logic [19:0] slot_length;
   logic        flush;
@@ -153,6 +154,7 @@
     .answer_error           (answer_error),
     .answer_data            (answer_data),
     .combine_enable         (combine_enable),
+    .lenerr_pass            (lenerr_pass),
     .rv_sequence            (rv_sequence),
     .slot_length            (slot_length),
     .flush                  (flush),
@@ -393,6 +395,7 @@
     .job_a          (job_a),
     .job_frozen     (frozen),
     .job_status     (decoder_job_status),
+    .lenerr_pass    (lenerr_pass),
     .staging_read   (decoder_staging_read),
     .staging_address(decoder_staging_address),
     .staging_data   (decoder_staging_data),
--- a/rtl/scid_core_regs.sv
+++ b/rtl/scid_core_regs.sv
@@ -16,6 +16,7 @@
   output logic [31:0] answer_data,
 
   output logic        combine_enable,
+  output logic        lenerr_pass,
   output logic [7:0]  rv_sequence,
   output logic [19:0] slot_length,
   output logic        flush,
@@ -87,11 +88,14 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       combine_enable <= 1'b1;
+      lenerr_pass <= 1'b0;
       rv_sequence <= 8'h78;
       slot_length <= SLOT_LENGTH_RESET;
     end else begin
       if (write_ctrl && captured_strobe[0]) begin
         combine_enable <= captured_data[0];
+        // CTRL bit 2 keeps the pass of a length-error result (release 1.4)
+        lenerr_pass <= captured_data[2];
       end
       if (write_rv_sequence && captured_strobe[0]) begin
         rv_sequence <= captured_data[7:0];
@@ -193,7 +197,7 @@
     register_data = 32'd0;
     register_found = 1'b1;
     case (captured_address)
-      10'h001: register_data = {31'd0, combine_enable};
+      10'h001: register_data = {29'd0, lenerr_pass, 1'b0, combine_enable};
       10'h002: register_data = {24'd0, rv_sequence};
       10'h003: register_data = {12'd0, slot_length};
       10'h004: register_data = {11'd0, queued, decoder_busy, frontend_busy, open_entries};
--- a/rtl/scid_csr.sv
+++ b/rtl/scid_csr.sv
@@ -40,7 +40,7 @@
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
   localparam logic [31:0] IDENTIFIER = 32'h5C1D0000 + 32'(LIST_SIZE);
   localparam int METAL_REVISION_BITS = 8;
-  localparam logic [METAL_REVISION_BITS-1:0] METAL_REVISION = 8'd0;
+  localparam logic [METAL_REVISION_BITS-1:0] METAL_REVISION = 8'd1;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
--- a/rtl/scid_output.sv
+++ b/rtl/scid_output.sv
@@ -19,6 +19,7 @@
   input  logic                       finish,
   input  logic                       finish_skip,
   input  logic [15:0]                finish_status,
+  input  logic                       lenerr_pass,
   input  logic [3:0]                 active_paths,
   input  logic [12*LIST_SIZE-1:0]    metrics,
   output logic                       finish_busy,
@@ -132,7 +133,8 @@
           end
           if (scan_index + 4'd1 == active_paths) begin
             state <= PUSH;
-            result_status[0] <= (best_valid && best_pass) || pass;
+            // A length error clears pass unless CTRL bit 2 is set (release 1.4)
+            result_status[0] <= ((best_valid && best_pass) || pass) && (!result_status[4] || lenerr_pass);
           end else begin
             scan_index <= scan_index + 4'd1;
           end
--- a/rtl/scid_scl_decoder.sv
+++ b/rtl/scid_scl_decoder.sv
@@ -15,6 +15,7 @@
   input  logic [6:0]    job_a,
   input  logic [1023:0] job_frozen,
   input  logic [15:0]   job_status,
+  input  logic          lenerr_pass,
 
   output logic          staging_read,
   output logic [6:0]    staging_address,
@@ -268,6 +269,7 @@
     .finish        (finish),
     .finish_skip   (finish_skip),
     .finish_status (finish_status),
+    .lenerr_pass   (lenerr_pass),
     .active_paths  (active_paths),
     .metrics       (metrics),
     .finish_busy   (finish_busy),

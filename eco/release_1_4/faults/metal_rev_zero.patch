deliberate test bug: the metal revision is left at release 1.3's value, so
METAL_REV reads 0 and software takes the layout for release 1.3.
--- a/build/eco/src/rtl/scid_csr.sv
+++ b/build/eco/src/rtl/scid_csr.sv
@@ -40,7 +40,7 @@
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
   localparam logic [31:0] IDENTIFIER = 32'h5C1D0000 + 32'(LIST_SIZE);
   localparam int METAL_REVISION_BITS = 8;
-  localparam logic [METAL_REVISION_BITS-1:0] METAL_REVISION = 8'd1;
+  localparam logic [METAL_REVISION_BITS-1:0] METAL_REVISION = 8'd0;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
